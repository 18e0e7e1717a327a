# ============================================================================
# Makefile    Project build and check targets
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# ============================================================================
# Physical flow through placement
# ============================================================================

NUM_CORES   := 8
FLOW_HOME   ?= /opt/orfs/flow
BUILD       ?= build/mimetite_rsp
RTL_FILES   ?= $(shell python3 -c "import json; print(*json.load(open('design.json'))['files'])")
CORE_HEIGHT ?= 1447

ORFS_WORK    = $(abspath $(BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/mimetite_rsp/base
ORFS_REPORTS = $(ORFS_WORK)/reports/ihp-sg13g2/mimetite_rsp/base

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
         WORK_HOME=$(ORFS_WORK) \
         NUM_CORES=$(NUM_CORES) \
         CORE_HEIGHT=$(CORE_HEIGHT) \
         RTL_FILES="$(abspath $(RTL_FILES))"

# Libraries and platform as the flow sees them, for the own checks
ORFS_QUERY     = $(MAKE) -s --no-print-directory -C $(FLOW_HOME) \
                   DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK)
SLOW_LIB_FILES := $(shell $(ORFS_QUERY) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
PLATFORM_DIR   := $(shell $(ORFS_QUERY) print-PLATFORM_DIR | sed -n 's/^PLATFORM_DIR: //p')

OPENROAD = SLOW_LIB_FILES="$(SLOW_LIB_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) \
             openroad -no_splash -threads $(NUM_CORES) -exit

MODE_SDCS = flow/sdc/mimetite_rsp_func.sdc \
            flow/sdc/mimetite_rsp_mbist.sdc \
            flow/sdc/mimetite_rsp_shift.sdc \
            flow/sdc/mimetite_rsp_capture.sdc
FLOW_SDC  = flow/sdc/mimetite_rsp_flow.sdc

SYNTH_INPUTS     = $(RTL_FILES) flow/config.mk $(FLOW_SDC) \
                   flow/scripts/cell_count.tcl flow/scripts/cell_count.py
FLOORPLAN_INPUTS = $(BUILD)/synth.odb flow/config.mk \
                   flow/scripts/make_tracks.tcl flow/scripts/fastroute.tcl \
                   flow/scripts/pin_place.tcl flow/scripts/scan_replace.tcl \
                   flow/scripts/macro_place.tcl flow/scripts/pdn.tcl
PLACE_INPUTS     = $(BUILD)/floorplan.odb flow/config.mk $(FLOW_SDC) $(MODE_SDCS) \
                   flow/scripts/scan_stitch.tcl flow/scripts/post_place.tcl \
                   flow/scripts/fastroute.tcl flow/scripts/check_place.tcl \
                   flow/scripts/place_report.tcl flow/scripts/route_capacity.tcl

.PHONY: synth floorplan place check-floorplan check-floorplan-selftest FORCE

synth:     $(BUILD)/synth.odb
floorplan: $(BUILD)/floorplan.odb
place:     $(BUILD)/placed.odb

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp file is rewritten only when the hash of its inputs changes, so a
# stage reruns on new content and never on a touched file.
define stamp
$(BUILD)/$(1).hash: $(4) FORCE
	@mkdir -p $(BUILD)
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,$(SYNTH_INPUTS),$(RTL_FILES),))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS),CORE_HEIGHT=$(CORE_HEIGHT),$(BUILD)/synth.odb))
$(eval $(call stamp,place,$(PLACE_INPUTS),,$(BUILD)/floorplan.odb))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Synthesis and cell count per top-level instance
$(BUILD)/synth.odb: $(BUILD)/synth.hash
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	SLOW_LIB_FILES="$(SLOW_LIB_FILES)" RTL_FILES="$(RTL_FILES)" JSON=$(BUILD)/cell_count.json \
	  yosys -q -l $(BUILD)/cell_count.log -c flow/scripts/cell_count.tcl
	python3 flow/scripts/cell_count.py $(BUILD)/cell_count.json $(BUILD)/synth_cells.rpt
	cp $(ORFS_RESULTS)/1_synth.odb $@

# Floorplan, pins, scan flops, macros, power grid
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash
	$(ORFS) clean_floorplan
	$(ORFS) floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $@

# Global placement, scan stitching, repair and legalization, then the
# checks that stop the stage and the timing and channel reports
$(BUILD)/placed.odb: $(BUILD)/place.hash
	$(ORFS) clean_place
	$(ORFS) place
	cp $(ORFS_REPORTS)/scan_chains.rpt $(BUILD)/scan_chains.rpt
	for sdc in $(FLOW_SDC) $(MODE_SDCS); do \
	  DB=$(ORFS_RESULTS)/3_place.odb SDC=$$sdc \
	    $(OPENROAD) -log $(BUILD)/check_place_$$(basename $$sdc .sdc).log flow/scripts/check_place.tcl; \
	done
	DB=$(ORFS_RESULTS)/3_place.odb SDC=flow/sdc/mimetite_rsp_func.sdc OUT=$(BUILD) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $(BUILD)/place_report.log flow/scripts/place_report.tcl
	cp $(ORFS_RESULTS)/3_place.odb $@

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

check-floorplan: $(BUILD)/placed.odb
	DB=$< $(OPENROAD) -log $(BUILD)/check_floorplan.log flow/scripts/check_floorplan.tcl

# The check must fail on a copy of the placement with row 2 east turned R0
check-floorplan-selftest: $(BUILD)/placed.odb
	DB=$< OUT=$(BUILD)/selftest_defects.odb \
	  $(OPENROAD) -log $(BUILD)/selftest_defects.log flow/scripts/floorplan_defects.tcl
	if DB=$(BUILD)/selftest_defects.odb $(OPENROAD) -log $(BUILD)/selftest_check.log \
	    flow/scripts/check_floorplan.tcl > /dev/null; then \
	  echo "check_floorplan passed a placement with a flipped macro"; exit 1; \
	fi
	grep -q '^FAIL macro: u_mem_ch1a_odd.u_macro is R0, not MX' $(BUILD)/selftest_check.log
	@echo "check_floorplan failed on the flipped macro, as it must"

FORCE:

# ============================================================================
# Own checks and continuous integration
# ============================================================================

include mk/checks.mk
include mk/ci.mk
