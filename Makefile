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
CORE_HEIGHT ?= 1551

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
                   flow/scripts/cell_count.tcl flow/scripts/cell_count.py \
                   flow/scripts/synth_keep_regs.tcl
FLOORPLAN_INPUTS = $(BUILD)/synth.odb flow/config.mk \
                   flow/scripts/make_tracks.tcl flow/scripts/fastroute.tcl \
                   flow/scripts/pin_place.tcl flow/scripts/scan_replace.tcl \
                   flow/scripts/macro_place.tcl flow/scripts/pdn.tcl
PLACE_INPUTS     = $(BUILD)/floorplan.odb flow/config.mk $(FLOW_SDC) $(MODE_SDCS) \
                   flow/scripts/pre_place.tcl flow/scripts/macro_diodes.tcl \
                   flow/scripts/scan_stitch.tcl flow/scripts/post_place.tcl \
                   flow/scripts/fastroute.tcl flow/scripts/check_place.tcl \
                   flow/scripts/place_report.tcl flow/scripts/route_capacity.tcl \
                   flow/scripts/layer_rc.tcl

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
# and 6 points of extra cell area
check-floorplan-selftest: $(BUILD)/placed.odb
	DB=$< OUT=$(BUILD)/selftest_defects.odb \
	  $(OPENROAD) -log $(BUILD)/selftest_defects.log flow/scripts/floorplan_defects.tcl
	if DB=$(BUILD)/selftest_defects.odb $(OPENROAD) -log $(BUILD)/selftest_check.log \
	    flow/scripts/check_floorplan.tcl > /dev/null; then \
	  echo "check_floorplan passed a placement with a flipped macro"; exit 1; \
	fi
	grep -q '^FAIL macro: u_mem_ch1a_odd.u_macro is R0, not MX' $(BUILD)/selftest_check.log
	grep -q '^FAIL utilization: ' $(BUILD)/selftest_check.log
	@echo "check_floorplan failed on the flipped macro and the utilization, as it must"

# ============================================================================
# Physical flow from the clock tree to GDS
# ============================================================================

FAST_LIB_FILES := $(shell $(ORFS_QUERY) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')
TYP_LIB_FILES  := $(shell $(ORFS_QUERY) print-TYP_LIB_FILES | sed -n 's/^TYP_LIB_FILES: //p')

REPORT = SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
           TYP_LIB_FILES="$(TYP_LIB_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) \
           QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(NUM_CORES) -exit

CTS_INPUTS   = $(BUILD)/placed.odb flow/config.mk $(FLOW_SDC) \
               flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl flow/scripts/clock_procs.tcl \
               flow/scripts/tree_fanout.tcl
GRT_INPUTS   = $(BUILD)/cts.odb flow/config.mk flow/scripts/pre_grt.tcl \
               flow/scripts/route_capacity.tcl flow/scripts/fastroute.tcl \
               flow/scripts/post_grt.tcl flow/scripts/macro_diodes.tcl
ROUTE_INPUTS = $(BUILD)/grt.odb flow/config.mk
FINAL_INPUTS = $(BUILD)/routed.odb flow/config.mk flow/scripts/extract.tcl

.PHONY: cts grt route final

cts:   $(BUILD)/cts.odb $(BUILD)/cts_timing.rpt
grt:   $(BUILD)/grt.odb $(BUILD)/grt_timing.rpt
route: $(BUILD)/routed.odb
final: $(BUILD)/final.gds $(BUILD)/final_timing.rpt

$(eval $(call stamp,cts,$(CTS_INPUTS),,$(BUILD)/placed.odb))
$(eval $(call stamp,grt,$(GRT_INPUTS),,$(BUILD)/cts.odb))
$(eval $(call stamp,route,$(ROUTE_INPUTS),,$(BUILD)/grt.odb))
$(eval $(call stamp,final,$(FINAL_INPUTS),,$(BUILD)/routed.odb))

# Clock trees with early macro clocks, repair at both corners
$(BUILD)/cts.odb: $(BUILD)/cts.hash
	$(ORFS) clean_cts
	$(ORFS) cts
	cp $(ORFS_REPORTS)/macro_clocks.rpt $(BUILD)/macro_clocks.rpt
	cp $(ORFS_RESULTS)/4_cts.odb $@

# Global route with the gap capacities and repair
$(BUILD)/grt.odb: $(BUILD)/grt.hash
	$(ORFS) clean_route
	$(ORFS) grt
	if [ -f $(ORFS_REPORTS)/congestion.rpt ]; then \
	  cp $(ORFS_REPORTS)/congestion.rpt $(BUILD)/grt_congestion.rpt; \
	else \
	  grep -E '^Total +[0-9]+ +[0-9]+ +[0-9.]+% ' $(ORFS_WORK)/logs/ihp-sg13g2/mimetite_rsp/base/5_1_grt.log | tail -n 1 | \
	    grep -E ' 0 / +0 / +0$$' > $(BUILD)/grt_congestion.rpt; \
	fi
	cp $(ORFS_RESULTS)/5_1_grt.odb $@

# Detailed route and fill cells
$(BUILD)/routed.odb: $(BUILD)/route.hash
	rm -f $(ORFS_RESULTS)/5_2_route.odb $(ORFS_RESULTS)/5_3_fillcell.odb $(ORFS_RESULTS)/5_route.odb
	$(ORFS) route
	cp $(ORFS_REPORTS)/5_route_drc.rpt $(BUILD)/route_drc.rpt
	cp $(ORFS_REPORTS)/drt_antennas.log $(BUILD)/route_antennas.log
	cp $(ORFS_RESULTS)/5_route.odb $@

# Final database and GDS, extraction per corner and the timing report
$(BUILD)/final.gds: $(BUILD)/final.hash
	$(ORFS) clean_finish
	QT_QPA_PLATFORM=offscreen $(ORFS) finish
	DB=$(ORFS_RESULTS)/6_final.odb OUT=$(BUILD)/final \
	  $(REPORT) -log $(BUILD)/final_extract.log flow/scripts/extract.tcl
	cp $(ORFS_RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(ORFS_RESULTS)/6_final.v $(BUILD)/final.v
	cp $(ORFS_RESULTS)/6_final.gds $@

# ----------------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------------

# Slack per clock and corner, register clock arrivals, macro clock lead and
# hold-buffer area, with the flow constraints
$(BUILD)/cts_timing.rpt: $(BUILD)/cts.odb flow/scripts/stage_report.tcl
	DB=$< SDC=$(FLOW_SDC) STAGE=cts PARASITICS=placement OUT=$@ \
	  $(REPORT) -log $(BUILD)/cts_report.log flow/scripts/stage_report.tcl

$(BUILD)/grt_timing.rpt: $(BUILD)/grt.odb flow/scripts/stage_report.tcl
	DB=$< SDC=$(FLOW_SDC) STAGE=grt PARASITICS=global_routing OUT=$@ \
	  $(REPORT) -log $(BUILD)/grt_report.log flow/scripts/stage_report.tcl

$(BUILD)/final_timing.rpt: $(BUILD)/final.gds flow/scripts/stage_report.tcl
	DB=$(BUILD)/final.odb SDC=$(FLOW_SDC) STAGE=final PARASITICS=spef \
	  SPEF_SLOW=$(BUILD)/final_slow.spef SPEF_FAST=$(BUILD)/final_fast.spef OUT=$@ \
	  $(REPORT) -log $(BUILD)/final_report.log flow/scripts/stage_report.tcl

# ----------------------------------------------------------------------------
# ECO rounds on the routed block
# ----------------------------------------------------------------------------

# The ECO database is a flow variant of its own, so that the flow's final
# report and GDS steps run on it unchanged
ECO_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/mimetite_rsp/eco

# Each round starts from the previous round's extraction. A later round
# stops at once, leaving the layout as it is, when no pin is over its slew
# or capacitance limit and no hold is missed.
ECO_ROUNDS = 1 2 3
ECO_INPUTS  = $(BUILD)/final.gds flow/config.mk $(FLOW_SDC) \
              flow/scripts/eco.tcl flow/scripts/extract.tcl flow/scripts/layer_rc.tcl \
              flow/scripts/clock_procs.tcl flow/scripts/macro_diodes.tcl

.PHONY: eco

eco: $(BUILD)/eco.gds $(BUILD)/eco_timing.rpt

$(eval $(call stamp,eco,$(ECO_INPUTS),ECO_ROUNDS=$(ECO_ROUNDS),$(BUILD)/final.gds))

$(BUILD)/eco.gds: $(BUILD)/eco.hash
	$(ORFS) FLOW_VARIANT=eco clean_finish
	mkdir -p $(ECO_RESULTS)
	rm -f $(BUILD)/eco_*.log $(BUILD)/eco_round*.rpt
	db=$(BUILD)/final.odb; parasitics=$(BUILD)/final; \
	for round in $(ECO_ROUNDS); do \
	  rm -f $(ECO_RESULTS)/eco_clean; \
	  ROUND=$$round DB=$$db SDC=$(FLOW_SDC) SPEF_SLOW=$${parasitics}_slow.spef SPEF_FAST=$${parasitics}_fast.spef \
	    OUT_DIR=$(ECO_RESULTS) $(REPORT) -log $(BUILD)/eco_$$round.log flow/scripts/eco.tcl; \
	  if [ -f $(ECO_RESULTS)/eco_clean ]; then break; fi; \
	  for report in eco_before eco_macro_clocks eco_drc eco_antennas; do \
	    cp $(ECO_RESULTS)/$$report.rpt $(BUILD)/eco_round$${round}_$${report#eco_}.rpt; \
	  done; \
	  QT_QPA_PLATFORM=offscreen $(ORFS) FLOW_VARIANT=eco do-6_report do-gds; \
	  DB=$(ECO_RESULTS)/6_final.odb OUT=$(BUILD)/eco \
	    $(REPORT) -log $(BUILD)/eco_extract_$$round.log flow/scripts/extract.tcl; \
	  db=$(ECO_RESULTS)/6_final.odb; parasitics=$(BUILD)/eco; \
	done
	cp $(ECO_RESULTS)/6_final.odb $(BUILD)/eco.odb
	cp $(ECO_RESULTS)/6_final.v $(BUILD)/eco.v
	cp $(ECO_RESULTS)/6_final.gds $@

$(BUILD)/eco_timing.rpt: $(BUILD)/eco.gds flow/scripts/stage_report.tcl
	DB=$(BUILD)/eco.odb SDC=$(FLOW_SDC) STAGE=eco PARASITICS=spef \
	  SPEF_SLOW=$(BUILD)/eco_slow.spef SPEF_FAST=$(BUILD)/eco_fast.spef OUT=$@ \
	  $(REPORT) -log $(BUILD)/eco_report.log flow/scripts/stage_report.tcl

# Pin register nets of the final layout, and the share of the ECO's first
# list of pins over a limit that sits on them
.PHONY: pin-nets

pin-nets: $(BUILD)/eco.gds
	DB=$(BUILD)/final.odb OUT=$(BUILD)/pin_nets.rpt VIOLATIONS=$(BUILD)/eco_round1_before.rpt \
	  $(REPORT) -log $(BUILD)/pin_nets.log flow/scripts/pin_nets.tcl
	cat $(BUILD)/pin_nets.rpt

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Views come from the ECO database where one exists, else from the final.
# The GDS is the flow's merged stream of that stage, which sign-off
# judged, and the read-back compares each SRAM cell in it with the kit's
# layout.
#
#   View                           File in $(VIEWS)
#   GDS with the SRAM layouts      mimetite_rsp.gds
#   LEF abstract                   mimetite_rsp.lef
#   Liberty per corner, late       mimetite_rsp_{slow,typ,fast}.lib
#   Liberty per corner, early      mimetite_rsp_{slow,typ,fast}_early.lib
#   Netlist with supply pins       mimetite_rsp_pg.v
#   Netlist for timing             mimetite_rsp.v
#   Parasitics per corner          mimetite_rsp_{slow,typ,fast}.spef
#   Constraints per mode           mimetite_rsp_{func,mbist,shift,capture}.sdc
#   Pin table                      mimetite_rsp_pins.csv
#   Read-back report               read_back.rpt
#   Model against flat timing      model_vs_flat.txt
#
# A mode whose constraints differ per corner gets one SDC per corner,
# mimetite_rsp_MODE_CORNER.sdc, in place of its single file.

VIEWS        = $(BUILD)/views
VIEW_STAGE   = $(if $(wildcard $(BUILD)/eco.gds),eco,final)
VIEW_SDC     = flow/sdc/mimetite_rsp_func.sdc
VIEW_WORK    = $(VIEWS)/work
VIEW_INPUTS  = $(BUILD)/$(VIEW_STAGE).odb $(BUILD)/$(VIEW_STAGE).gds $(MODE_SDCS) $(SHIFT_SDCS) \
               flow/scripts/timing_view.tcl flow/scripts/sdc_view.tcl flow/scripts/model_margin.py \
               flow/scripts/netlist_view.tcl flow/scripts/abstract.py \
               tests/views/read_flat.tcl tests/views/read_model.tcl tests/views/worst_paths.tcl
VIEW_PYTHON  = openroad -no_splash -threads $(NUM_CORES) -python -exit

# The shift mode is signed off with its SDC and the scan enable exception,
# which the views read as one file
SHIFT_SDCS    = flow/sdc/mimetite_rsp_shift.sdc flow/sdc/mimetite_rsp_shift_enable.sdc
view_mode_sdc = $(if $(filter shift,$(1)),$(VIEW_WORK)/mimetite_rsp_shift.sdc,flow/sdc/mimetite_rsp_$(1).sdc)

.PHONY: views views-check views-check-selftest check-pin-order check-pin-order-selftest

views: views-check

$(eval $(call stamp,views,$(VIEW_INPUTS),$(VIEW_STAGE),$(BUILD)/$(VIEW_STAGE).gds))

# The hand-off SDC of a mode, or of a mode and corner, as a shell word
view_sdc = $$(sdc=$(VIEWS)/mimetite_rsp_$(1)_$(2).sdc; [ -f $$sdc ] || sdc=$(VIEWS)/mimetite_rsp_$(1).sdc; echo $$sdc)

# $(1) mode. Each SDC is resolved with all corners loaded, so that the
# register it names for a budget is nearest the mean at each of them.
define sdc_view
	DB=$(BUILD)/$(VIEW_STAGE).odb CORNERS="slow typ fast" PARASITICS=$(BUILD)/$(VIEW_STAGE) \
	  SDC=$(call view_mode_sdc,$(1)) OUT=$(VIEWS)/mimetite_rsp_$(1).sdc \
	  $(REPORT) -log $(VIEW_WORK)/sdc_$(1).log flow/scripts/sdc_view.tcl

endef

# $(1) corner, $(2) its libraries. The model is written in a session with
# only its own corner loaded, and its arcs are then margined by the
# difference at each port between the model in a wrapper top and the flat
# netlist, both timed with the function constraints.
define timing_view
	DB=$(BUILD)/$(VIEW_STAGE).odb CORNER=$(1) LIB_FILES="$(2)" SPEF=$(BUILD)/$(VIEW_STAGE)_$(1).spef \
	  SDC=$(VIEW_SDC) OUT=$(VIEW_WORK)/mimetite_rsp_$(1).lib $(REPORT) -log $(VIEWS)/$(1).log flow/scripts/timing_view.tcl
	LEF_FILES="$(VIEW_TECH_LEF) $(VIEW_LEFS)" LIB_FILES="$(2)" NETLIST=$(VIEWS)/mimetite_rsp.v \
	  SPEF=$(VIEWS)/mimetite_rsp_$(1).spef SDC=$(VIEW_SDC) MODE=func CORNER=$(1) FIGURES=$(VIEW_WORK)/flat_$(1).tcl \
	  $(REPORT) -log $(VIEW_WORK)/flat_$(1).log tests/views/read_flat.tcl
	CELL_LIB=$(firstword $(2)) MODEL=$(VIEW_WORK)/mimetite_rsp_$(1).lib \
	  NETLIST=$(VIEWS)/mimetite_rsp.v SDC=$(call view_sdc,func,$(1)) CORNER=$(1) \
	  FLAT_FIGURES=$(VIEW_WORK)/flat_$(1).tcl FIGURES=$(VIEW_WORK)/model_$(1).tcl WORK=$(VIEW_WORK) \
	  sta -no_splash -exit tests/views/read_model.tcl > $(VIEW_WORK)/model_$(1).log 2>&1
	python3 flow/scripts/model_margin.py $(VIEW_WORK)/mimetite_rsp_$(1).lib $(VIEW_WORK)/flat_$(1).tcl \
	  $(VIEW_WORK)/model_$(1).tcl $(VIEWS)/mimetite_rsp_$(1).lib $(VIEWS)/mimetite_rsp_$(1)_early.lib \
	  --note "generated by timing_view.tcl and model_margin.py from $(VIEW_STAGE).odb, $(VIEW_STAGE)_$(1).spef and $(notdir $(VIEW_SDC))" \
	  > $(VIEW_WORK)/margin_$(1).log

endef

$(VIEWS)/mimetite_rsp.lef: $(BUILD)/views.hash
	rm -rf $(VIEW_WORK)
	mkdir -p $(VIEWS) $(VIEW_WORK)
	cat $(SHIFT_SDCS) > $(VIEW_WORK)/mimetite_rsp_shift.sdc
	for corner in slow typ fast; do cp $(BUILD)/$(VIEW_STAGE)_$$corner.spef $(VIEWS)/mimetite_rsp_$$corner.spef; done
	DB=$(BUILD)/$(VIEW_STAGE).odb OUT=$(VIEWS)/mimetite_rsp $(REPORT) -log $(VIEWS)/netlist.log flow/scripts/netlist_view.tcl
	$(foreach mode,func mbist shift capture,$(call sdc_view,$(mode)))
	$(call timing_view,slow,$(SLOW_LIB_FILES))
	$(call timing_view,typ,$(TYP_LIB_FILES))
	$(call timing_view,fast,$(FAST_LIB_FILES))
	cp $(BUILD)/$(VIEW_STAGE).gds $(VIEWS)/mimetite_rsp.gds
	DB=$(BUILD)/$(VIEW_STAGE).odb OUT=$@ PINS=$(VIEWS)/mimetite_rsp_pins.csv \
	  $(VIEW_PYTHON) flow/scripts/abstract.py > $(VIEWS)/abstract.log 2>&1

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The routed layout and the cells coloured by unit, from the database that
# the views come from
.PHONY: pictures

pictures: $(BUILD)/$(VIEW_STAGE).odb
	DB=$< OUT=$(BUILD)/routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/scripts/layout_picture.tcl > $(BUILD)/pictures.log 2>&1
	PICTURE_DB=$< PICTURE_OUT=$(BUILD)/units.png \
	  $(VIEW_PYTHON) flow/scripts/unit_picture.py >> $(BUILD)/pictures.log 2>&1
	grep '^unit_picture' $(BUILD)/pictures.log

# Clock tree cells by master and clock-net capacitance at typ, on any
# stage's database (extracted where a typ SPEF is given)
.PHONY: tree-report

TREE_DB   ?= $(BUILD)/$(VIEW_STAGE).odb
TREE_SPEF ?= $(wildcard $(BUILD)/$(VIEW_STAGE)_typ.spef)

tree-report:
	DB=$(TREE_DB) SPEF=$(TREE_SPEF) LIB_FILES="$(TYP_LIB_FILES)" \
	  $(REPORT) flow/scripts/tree_report.tcl > $(BUILD)/tree_report.log 2>&1
	{ echo "Generated by make tree-report (flow/scripts/tree_report.tcl) from $(TREE_DB)"; \
	  grep -E '^(INFO|CELLS|CAP)' $(BUILD)/tree_report.log; } > $(BUILD)/tree_report.txt

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

check-pin-order: $(VIEWS)/mimetite_rsp.lef
	python3 tests/views/check_pin_order.py $(VIEWS)/mimetite_rsp_pins.csv

# The check must fail on the pin table with two neighbours of each edge
# exchanged
check-pin-order-selftest: $(VIEWS)/mimetite_rsp.lef
	status=0; \
	python3 tests/views/check_pin_order.py $(VIEWS)/mimetite_rsp_pins.csv \
	  --swap apb_pready apb_pslverr --swap 'scan_in[3]' 'scan_out[3]' > $(VIEWS)/pin_order_selftest.log 2>&1 || status=$$?; \
	cat $(VIEWS)/pin_order_selftest.log; \
	if [ $$status -eq 0 ]; then echo "FAIL check_pin_order passed a table with exchanged pins"; exit 1; fi
	grep -q '^FAIL south: position 33 holds apb_pslverr, the hub order has apb_pready' $(VIEWS)/pin_order_selftest.log || \
	  { echo "FAIL check_pin_order did not report the exchanged south pins"; exit 1; }
	grep -q '^FAIL west: position 13 holds scan_out\[3\], the hub order has scan_in\[3\]' $(VIEWS)/pin_order_selftest.log || \
	  { echo "FAIL check_pin_order did not report the exchanged west pins"; exit 1; }
	@echo "PASS check_pin_order failed on the exchanged pins"

# ----------------------------------------------------------------------------
# Read-back of the views
# ----------------------------------------------------------------------------

# Each view is read once in the tool that takes it, and every part runs so
# that one failure hides no other. A warning that names a view counts as a
# failure.
#
# Each hand-off SDC is read in plain sta with the flat netlist and its
# parasitics, and each port's worst setup and hold slack is held to the
# reference session within 5 ps. The reference reads the signed-off mode
# SDC in openroad, as sign-off does. The Liberty models are timed in a
# wrapper top with the function constraints, and no port path may be more
# than 10 ps more optimistic there than in the reference.
READ_BACK     = $(VIEWS)/read_back
VIEW_QUERY    = $(shell $(ORFS_QUERY) print-$(1) | sed -n 's/^$(1): //p')
VIEW_TECH_LEF = $(call VIEW_QUERY,TECH_LEF)
VIEW_LEFS     = $(call VIEW_QUERY,SC_LEF) $(call VIEW_QUERY,ADDITIONAL_LEFS)
SRAM_GDS      = $(call VIEW_QUERY,ADDITIONAL_GDS)
VIEW_LIBS_slow = $(SLOW_LIB_FILES)
VIEW_LIBS_typ  = $(TYP_LIB_FILES)
VIEW_LIBS_fast = $(FAST_LIB_FILES)
SDC_LIMIT_PS   = 5
MODEL_LIMIT_PS = 10

# $(1) corner, $(2) its libraries, $(3) mode, $(4) folder, $(5) hand-off SDC
define read_flat
	LEF_FILES="$(VIEW_TECH_LEF) $(VIEW_LEFS)" LIB_FILES="$(2)" NETLIST=$(VIEWS)/mimetite_rsp.v \
	  SPEF=$(VIEWS)/mimetite_rsp_$(1).spef SDC=$(call view_mode_sdc,$(3)) MODE=$(3) CORNER=$(1) \
	  FIGURES=$(4)/signoff_$(3)_$(1).tcl $(REPORT) -log $(4)/signoff_$(3)_$(1).log tests/views/read_flat.tcl \
	  > /dev/null 2>&1 || echo signoff_$(3)_$(1) >> $(4)/failed
	LIB_FILES="$(2)" NETLIST=$(VIEWS)/mimetite_rsp.v SPEF=$(VIEWS)/mimetite_rsp_$(1).spef \
	  SDC=$(5) MODE=$(3) CORNER=$(1) OUT=$(4)/report FIGURES=$(4)/flat_$(3)_$(1).tcl \
	  sta -no_splash -threads $(NUM_CORES) -exit tests/views/read_flat.tcl \
	  > $(4)/flat_$(3)_$(1).log 2>&1 || echo flat_$(3)_$(1) >> $(4)/failed
	sdc=$(5); python3 tests/views/compare_ports.py sdc $(4)/signoff_$(3)_$(1).tcl $(4)/flat_$(3)_$(1).tcl \
	  --label "$$(basename $$sdc), $(1)" --limit_ps $(SDC_LIMIT_PS) >> $(4)/report 2> $(4)/compare_$(3)_$(1).log || \
	  echo compare_$(3)_$(1) >> $(4)/failed

endef

# $(1) corner, $(2) its standard-cell library, $(3) folder, $(4) late model
define read_model
	CELL_LIB=$(2) MODEL=$(4) MODEL_EARLY=$(VIEWS)/mimetite_rsp_$(1)_early.lib NETLIST=$(VIEWS)/mimetite_rsp.v \
	  SDC=$(call view_sdc,func,$(1)) CORNER=$(1) FLAT_FIGURES=$(3)/signoff_func_$(1).tcl \
	  FIGURES=$(3)/model_$(1).tcl WORK=$(3) OUT=$(3)/report \
	  sta -no_splash -exit tests/views/read_model.tcl > $(3)/model_$(1).log 2>&1 || \
	  echo model_$(1) >> $(3)/failed
	python3 tests/views/compare_ports.py model $(3)/signoff_func_$(1).tcl $(3)/model_$(1).tcl \
	  --label "$(notdir $(4)), $(1)" --limit_ps $(MODEL_LIMIT_PS) --table $(3)/model_vs_flat.txt \
	  --title "$(notdir $(VIEWS))/$(notdir $(4)) and $(notdir $(VIEWS))/mimetite_rsp_$(1)_early.lib against $(notdir $(VIEWS))/mimetite_rsp.v with $(notdir $(VIEWS))/mimetite_rsp_$(1).spef" \
	  >> $(3)/report 2> $(3)/compare_model_$(1).log || echo compare_model_$(1) >> $(3)/failed

endef

views-check: $(VIEWS)/mimetite_rsp.lef
	rm -rf $(READ_BACK)
	mkdir -p $(READ_BACK)
	echo "# read_back.rpt: generated by make views-check from $(VIEW_STAGE).odb" > $(READ_BACK)/report
	python3 tests/views/read_gds.py $(VIEWS)/mimetite_rsp.gds $(SRAM_GDS) --out $(READ_BACK)/report \
	  > $(READ_BACK)/gds.log 2>&1 || echo gds >> $(READ_BACK)/failed
	TECH_LEF=$(call VIEW_QUERY,TECH_LEF) CELL_LEFS="$(VIEW_LEFS)" LEF=$(VIEWS)/mimetite_rsp.lef \
	  NETLIST=$(VIEWS)/mimetite_rsp_pg.v OUT=$(READ_BACK)/report \
	  $(VIEW_PYTHON) tests/views/read_physical.py > $(READ_BACK)/physical.log 2>&1 || echo physical >> $(READ_BACK)/failed
	$(foreach corner,slow typ fast,$(foreach mode,func mbist shift capture,\
	  $(call read_flat,$(corner),$(VIEW_LIBS_$(corner)),$(mode),$(READ_BACK),$(call view_sdc,$(mode),$(corner)))))
	{ echo "# model_vs_flat.txt: generated by make views-check with compare_ports.py"; \
	  echo "# Worst slack at each port of each corner's Liberty models in a wrapper top and of the flat"; \
	  echo "# netlist with its parasitics, both under the function constraints. A positive view-flat"; \
	  echo "# is optimism of the model."; } > $(READ_BACK)/model_vs_flat.txt
	$(foreach corner,slow typ fast,\
	  $(call read_model,$(corner),$(firstword $(VIEW_LIBS_$(corner))),$(READ_BACK),$(VIEWS)/mimetite_rsp_$(corner).lib))
	cp $(READ_BACK)/model_vs_flat.txt $(VIEWS)/model_vs_flat.txt
	python3 tests/views/check_pin_order.py $(VIEWS)/mimetite_rsp_pins.csv > $(READ_BACK)/pin_order.log 2>&1 || \
	  echo pin_order >> $(READ_BACK)/failed
	sed -n 's/^\(PASS\|FAIL\|NOTE\) /\1 mimetite_rsp_pins.csv, /p' $(READ_BACK)/pin_order.log >> $(READ_BACK)/report
	warnings=$$(cat $(READ_BACK)/*.log | grep -i -E '^(\[)?(warning|error)' | grep -c -F '$(VIEWS)/' || true); \
	  echo "$$( [ $$warnings -eq 0 ] && echo PASS || echo FAIL ) read-back: $$warnings warnings or errors naming a view" \
	  >> $(READ_BACK)/report
	if [ -s $(READ_BACK)/failed ]; then echo "FAIL read-back: sessions stopped:" $$(cat $(READ_BACK)/failed) >> $(READ_BACK)/report; fi
	cp $(READ_BACK)/report $(VIEWS)/read_back.rpt
	cat $(VIEWS)/read_back.rpt
	@if grep -q '^FAIL' $(VIEWS)/read_back.rpt; then echo "FAIL views-check"; exit 1; fi
	@echo "PASS views-check"

# The comparisons must fail on a hand-off SDC whose tgt_ready budgets have
# lost their reference register, as at_mean_arrival gives them before the
# tree, and on a late model whose tgt_ready setup arc is 50 ps optimistic
SELFTEST = $(VIEWS)/selftest

views-check-selftest: $(VIEWS)/mimetite_rsp.lef
	rm -rf $(SELFTEST)
	mkdir -p $(SELFTEST)
	sdc=$(call view_sdc,func,slow); \
	  sed '/tgt_ready/s/ -reference_pin \[get_pins {[^}]*}\]//' $$sdc > $(SELFTEST)/$$(basename $$sdc); \
	  ! cmp -s $$sdc $(SELFTEST)/$$(basename $$sdc)
	python3 tests/views/optimistic_arc.py $(VIEWS)/mimetite_rsp_slow.lib tgt_ready 50 $(SELFTEST)/mimetite_rsp_slow.lib
	$(call read_flat,slow,$(SLOW_LIB_FILES),func,$(SELFTEST),$(SELFTEST)/$$(basename $(call view_sdc,func,slow)))
	$(call read_model,slow,$(firstword $(SLOW_LIB_FILES)),$(SELFTEST),$(SELFTEST)/mimetite_rsp_slow.lib)
	cat $(SELFTEST)/report
	if [ -s $(SELFTEST)/failed ]; then echo "FAIL views-check-selftest: sessions stopped:" $$(cat $(SELFTEST)/failed); exit 1; fi
	grep -q '^FAIL mimetite_rsp_func[_a-z]*\.sdc, slow: .* at tgt_ready ' $(SELFTEST)/report || \
	  { echo "FAIL views-check-selftest: the SDC comparison passed the unresolved tgt_ready budgets"; exit 1; }
	grep -q '^FAIL mimetite_rsp_slow\.lib, slow: .*optimism 50\.[0-9] ps at tgt_ready setup' $(SELFTEST)/report || \
	  { echo "FAIL views-check-selftest: the model comparison passed the optimistic tgt_ready arc"; exit 1; }
	@echo "PASS views-check-selftest: both comparisons failed on the altered views"

FORCE:

# ============================================================================
# Own checks and continuous integration
# ============================================================================

include mk/checks.mk
include mk/power.mk
include mk/signoff.mk
include mk/antenna.mk
include mk/ci.mk
