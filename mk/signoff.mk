# ============================================================================
# signoff.mk    Sign-off run and the own layout checks
# ============================================================================

BUILD ?= build/mimetite_rsp

FAST_LIB_FILES ?= $(shell $(ORFS_QUERY) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')

# The ECO round is judged once it has run, else the final layout
LAYOUT_STAGE   ?= $(if $(wildcard $(BUILD)/eco.gds),eco,final)
LAYOUT_VARIANT  = $(if $(filter eco,$(LAYOUT_STAGE)),eco,base)
LAYOUT_RESULTS  = $(abspath $(BUILD))/orfs/results/ihp-sg13g2/mimetite_rsp/$(LAYOUT_VARIANT)

LAYOUT_DB     ?= $(LAYOUT_RESULTS)/6_final.odb
LAYOUT_GDS    ?= $(LAYOUT_RESULTS)/6_final.gds
FINAL_NETLIST ?= $(LAYOUT_RESULTS)/6_final.v
SPEF_SLOW     ?= $(BUILD)/$(LAYOUT_STAGE)_slow.spef
SPEF_FAST     ?= $(BUILD)/$(LAYOUT_STAGE)_fast.spef
SCAN_CHAINS   ?= $(BUILD)/scan_chains.rpt
CLOCK_SDC     ?= flow/sdc/mimetite_rsp_func.sdc
LAYOUT_DIR     = $(BUILD)/layout

CHECK_CLOCKS = SDC=$(CLOCK_SDC) $(OPENROAD)

.PHONY: signoff check-layout check-layout-selftest

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every part runs, so that one failure hides no other, and the target
# fails at the end if any part did. Each part is a recipe line of its own,
# so that make -n runs no part.
SIGNOFF_FAILED = build/signoff/failed_parts

# The whole flow runs first, the ECO round on the final layout included
signoff: eco
	@mkdir -p build/signoff
	@rm -f $(SIGNOFF_FAILED)
	signoff run signoff/mimetite_rsp.toml -D variant=$(LAYOUT_VARIANT) \
	  --out build/signoff/mimetite_rsp || echo signoff >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory check-floorplan || echo check-floorplan >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory check-reset || echo check-reset >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory check-mbist NETLIST=$(FINAL_NETLIST) || echo check-mbist >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory check-scan NETLIST=$(FINAL_NETLIST) CHAINS=$(SCAN_CHAINS) || \
	  echo check-scan >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory check-layout || echo check-layout >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory check-antenna || echo check-antenna >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory rtl-synthesis || echo rtl-synthesis >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "FAIL signoff:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi
	@echo "PASS signoff: sign-off run and every own check"

# The rtl check of signoff on the synthesised netlist, which shows a
# synthesis fault apart from the layout. The sign-off run holds the final
# netlist to the RTL itself.
.PHONY: rtl-synthesis

rtl-synthesis:
	@mkdir -p build/signoff
	signoff run signoff/mimetite_rsp.toml -D odb=$(BUILD)/synth.odb --only rtl \
	  --out build/signoff/rtl_synthesis | tee build/signoff/rtl_synthesis.log
	grep -q '^PASS  rtl ' build/signoff/rtl_synthesis.log

# ----------------------------------------------------------------------------
# Layer RC from the sign-off extraction
# ----------------------------------------------------------------------------

# Rewrites the committed flow/scripts/layer_rc.tcl from the layout and
# parasitics of the last sign-off run. Not part of the build.
RC_SOURCE ?= the sign-off extraction of the last run

.PHONY: layer-rc

layer-rc:
	FIT_ODB=build/signoff/mimetite_rsp/layout/final.odb \
	FIT_SPEFS="slow=$$(ls build/signoff/mimetite_rsp/parasitics/slow_*.spef) fast=$$(ls build/signoff/mimetite_rsp/parasitics/fast_*.spef)" \
	FIT_OUT=flow/scripts/layer_rc.tcl FIT_SOURCE="$(RC_SOURCE)" \
	  openroad -python -exit flow/scripts/fit_layer_rc.py

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

# Clocks are timed with the back end's SPEF of each corner where it exists,
# else with parasitics estimated from placement
check-layout:
	@mkdir -p $(LAYOUT_DIR)
	failed=""; \
	DB=$(LAYOUT_DB) $(OPENROAD) -log $(LAYOUT_DIR)/check_layout.log \
	  tests/layout/check_layout.tcl || failed="$$failed check_layout"; \
	DB=$(LAYOUT_DB) CORNER=slow LIB_FILES="$(SLOW_LIB_FILES)" SPEF=$(wildcard $(SPEF_SLOW)) \
	  $(CHECK_CLOCKS) -log $(LAYOUT_DIR)/check_clocks_slow.log \
	  tests/layout/check_clocks.tcl || failed="$$failed check_clocks(slow)"; \
	DB=$(LAYOUT_DB) CORNER=fast LIB_FILES="$(FAST_LIB_FILES)" SPEF=$(wildcard $(SPEF_FAST)) \
	  $(CHECK_CLOCKS) -log $(LAYOUT_DIR)/check_clocks_fast.log \
	  tests/layout/check_clocks.tcl || failed="$$failed check_clocks(fast)"; \
	python3 tests/layout/check_gds.py $(LAYOUT_GDS) | tee $(LAYOUT_DIR)/check_gds.log || failed="$$failed check_gds"; \
	if [ -n "$$failed" ]; then echo "FAIL check-layout:$$failed"; exit 1; fi
	@echo "PASS check-layout"

# Each check must fail on a doctored copy and on a missing input. The copy
# of the database has hold-named delay cells past 8% of the cell area and
# 60% utilization, eight delay cells in front of one clk register and of the
# window macro clock, one register on the clk port net, and two SRAM inputs
# whose diodes are gone or 200 um away. The copy of the
# GDS has a TopMetal2 strap. The doctored nets have no extracted parasitics,
# so the clocks are timed on estimates there.
define expect_failure
	if $(2) > $(LAYOUT_DIR)/selftest_$(1).log 2>&1; then \
	  echo "FAIL $(1) passed a doctored or missing input"; exit 1; \
	fi
	$(call expect_line,$(1),$(3))
endef

define expect_line
	grep -q '$(2)' $(LAYOUT_DIR)/selftest_$(1).log || \
	  { echo "FAIL selftest did not report: $(2)"; exit 1; }
	@echo "PASS selftest reported: $(2)"
endef

check-layout-selftest:
	@mkdir -p $(LAYOUT_DIR)
	DB=$(LAYOUT_DB) OUT=$(LAYOUT_DIR)/selftest_defects.odb \
	  $(OPENROAD) -log $(LAYOUT_DIR)/selftest_defects.log tests/layout/layout_defects.tcl
	python3 tests/layout/gds_defects.py $(LAYOUT_GDS) $(LAYOUT_DIR)/selftest_defects.gds
	$(call expect_failure,layout,DB=$(LAYOUT_DIR)/selftest_defects.odb $(OPENROAD) tests/layout/check_layout.tcl,^FAIL hold_buffers: )
	$(call expect_line,layout,^FAIL utilization: )
	$(call expect_line,layout,^FAIL macro_diodes: )
	$(call expect_line,layout,^INFO macro_diodes: beyond: u_mem_window.u_macro/A_ADDR.0. .*no diode)
	$(call expect_line,layout,^INFO macro_diodes: beyond: u_mem_targets.u_macro/A_DIN.0. .* um)
	$(call expect_failure,clocks,DB=$(LAYOUT_DIR)/selftest_defects.odb CORNER=slow LIB_FILES="$(SLOW_LIB_FILES)" SPEF= $(CHECK_CLOCKS) tests/layout/check_clocks.tcl,^FAIL skew: clk at slow)
	$(call expect_line,clocks,^FAIL insertion: clk at slow: .* 1 on the port net)
	$(call expect_line,clocks,^FAIL macro_lead: u_mem_window.u_macro at slow)
	$(call expect_line,clocks,^INFO macro_crossing: .* across u_mem_ch)
	$(call expect_failure,gds,python3 tests/layout/check_gds.py $(LAYOUT_DIR)/selftest_defects.gds,^FAIL TopMetal2: )
	$(call expect_failure,missing_db,DB=$(LAYOUT_DIR)/missing.odb $(OPENROAD) tests/layout/check_layout.tcl,^FAIL input: )
	$(call expect_failure,missing_gds,python3 tests/layout/check_gds.py $(LAYOUT_DIR)/missing.gds,^FAIL input: )
	@echo "PASS check-layout-selftest"
