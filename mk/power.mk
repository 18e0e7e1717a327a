# ============================================================================
# power.mk    Power tables of a sign-off run and power per workload phase
# ============================================================================

BUILD       ?= build/mimetite_rsp
POWER_DIR   ?= $(BUILD)/power
SIGNOFF_RUN ?= build/signoff/mimetite_rsp

.PHONY: power-tables power-phases power-phases-selftest

# ----------------------------------------------------------------------------
# Sign-off power by group, unit and cell type
# ----------------------------------------------------------------------------

power-tables:
	@mkdir -p $(POWER_DIR)
	python3 flow/scripts/power_tables.py $(SIGNOFF_RUN) --out $(POWER_DIR)/power_tables.txt \
	  --command "make power-tables (flow/scripts/power_tables.py)"

# ----------------------------------------------------------------------------
# Power per workload phase
# ----------------------------------------------------------------------------

# The ECO layout is read with its typ extraction. Any other database is
# read without a SPEF unless one is given, and its parasitics are then
# estimated from the global route, or from the placement where there is
# none.
POWER_WORK ?= $(POWER_DIR)/work
ODB        ?= $(BUILD)/eco.odb
SPEF       ?= $(if $(filter $(BUILD)/eco.odb,$(ODB)),$(BUILD)/eco_typ.spef)
SDC        ?= flow/sdc/mimetite_rsp_func.sdc

POWER_PHASES = TYP_LIB_FILES="$(TYP_LIB_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) \
                 python3 flow/scripts/power_phases.py --odb $(ODB) $(if $(SPEF),--spef $(SPEF)) \
                 --sdc $(SDC) --work $(POWER_WORK) \
                 $(if $(wildcard $(SIGNOFF_RUN)/report.json),--signoff-report $(SIGNOFF_RUN)/report.json)

power-phases:
	@mkdir -p $(POWER_DIR)
	$(POWER_PHASES) --out $(POWER_DIR)/power_phases.txt \
	  --command "make power-phases (flow/scripts/power_phases.py)"

# The script must fail, and print no figure, when the pause window is
# asked to end 1 us after the end of the run
power-phases-selftest:
	@mkdir -p $(POWER_DIR)
	status=0; \
	$(POWER_PHASES) --out $(POWER_DIR)/power_phases_selftest.txt --shift-end-ns 1000 \
	  > $(POWER_DIR)/power_phases_selftest.log 2>&1 || status=$$?; \
	cat $(POWER_DIR)/power_phases_selftest.log; \
	if [ $$status -eq 0 ]; then echo "FAIL power_phases passed a window past the end of the run"; exit 1; fi
	grep -q '^FAIL power_phases: .*window pause ends at .* after the end of the run' \
	  $(POWER_DIR)/power_phases_selftest.log || \
	  { echo "FAIL power_phases did not report the window past the end of the run"; exit 1; }
	if grep -q ' mW' $(POWER_DIR)/power_phases_selftest.log || [ -e $(POWER_DIR)/power_phases_selftest.txt ]; then \
	  echo "FAIL power_phases printed a figure for a window past the end of the run"; exit 1; fi
	@echo "PASS power_phases failed on the window past the end of the run"
