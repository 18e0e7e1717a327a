# ============================================================================
# power.mk    Power tables of a sign-off run and power per workload phase
# ============================================================================

BUILD       ?= build/mimetite_rsp
POWER_DIR   ?= $(BUILD)/power
SIGNOFF_RUN ?= build/signoff/mimetite_rsp

.PHONY: power-tables

# ----------------------------------------------------------------------------
# Sign-off power by group, unit and cell type
# ----------------------------------------------------------------------------

power-tables:
	@mkdir -p $(POWER_DIR)
	python3 flow/scripts/power_tables.py $(SIGNOFF_RUN) --out $(POWER_DIR)/power_tables.txt \
	  --command "make power-tables (flow/scripts/power_tables.py)"
