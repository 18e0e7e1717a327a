# ============================================================================
# config.mk    ORFS settings for mimetite_rsp in IHP SG13G2
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME     = mimetite_rsp
export DESIGN_NICKNAME = mimetite_rsp
export PLATFORM        = ihp-sg13g2

# ----------------------------------------------------------------------------
# Sources and views
# ----------------------------------------------------------------------------

# Expanded once, because the flow expands its exported variables for every
# command it runs
ifndef RTL_FILES
RTL_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(*json.load(open('$(PROJECT_ROOT)/design.json'))['files'])"))
endif

export VERILOG_FILES      = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/flow/sdc/mimetite_rsp_flow.sdc

SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_256x16_c2_bm_bist \
              RM_IHPSG13_1P_64x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Synthesis maps against the slow corner, which sets the clock
export LIB_FILES = $(SLOW_LIB_FILES)

# The footprint hook below would pull in the pad library, which the block
# has no use for
export LOAD_ADDITIONAL_FILES = 0

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500
export REMOVE_ABC_BUFFERS     = 1
export SYNTH_HIERARCHICAL     = 0

# Every register of the RTL stays its own flop: flat synthesis merged 130
# equal registers in release 1.1, pin registers of facing macros among them
# (see the hook's header)
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/scripts/synth_keep_regs.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

CORE_WIDTH  ?= 2260
CORE_HEIGHT ?= 1551

# Margins of one site pitch multiple, so that the core corner sits on the
# row grid (0.48 x 3.78 um)
MARGIN_X = 10.08
MARGIN_Y = 11.34

export DIE_AREA  := 0 0 $(shell echo "$(CORE_WIDTH) + 2 * $(MARGIN_X)" | bc) \
                        $(shell echo "$(CORE_HEIGHT) + 2 * $(MARGIN_Y)" | bc)
export CORE_AREA := $(MARGIN_X) $(MARGIN_Y) \
                    $(shell echo "$(CORE_WIDTH) + $(MARGIN_X)" | bc) \
                    $(shell echo "$(CORE_HEIGHT) + $(MARGIN_Y)" | bc)

# Layer RC fitted to the sign-off extraction of a routed layout, in place
# of the platform's, whose Metal5 capacitance is under half the extracted
# figure (run 13)
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/scripts/layer_rc.tcl

export MAKE_TRACKS   = $(PROJECT_ROOT)/flow/scripts/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/fastroute.tcl

# Pins are placed in the hub order by own Tcl in the footprint hook. The
# flow then skips its own pin placer and the placement that feeds it.
export FOOTPRINT_TCL       = $(PROJECT_ROOT)/flow/scripts/pin_place.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/macro_place.tcl
export MACRO_PLACE_HALO    = 10 10
export PDN_TCL             = $(PROJECT_ROOT)/flow/scripts/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN      = 1
export PRE_GLOBAL_PLACE_TCL   = $(PROJECT_ROOT)/flow/scripts/pre_place.tcl
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_ROOT)/flow/scripts/post_place.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/scripts/pre_cts.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/scripts/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN     = 0.05
export HOLD_SLACK_MARGIN      = 0.05

# The flow drops SDC_FILE before the tree hook, which reads the
# constraints again once the tree exists
export RSP_FLOW_SDC = $(PROJECT_ROOT)/flow/sdc/mimetite_rsp_flow.sdc

# The flow's metrics reports are left out, and the stage reports of the
# project's Makefile are used instead
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_ROOT)/flow/scripts/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/post_grt.tcl

# The global route keeps a result with overflow, so that its hot spots can
# be read before detailed routing is judged. Timing-driven net ordering
# made each rip-up round take 10 s, against 4 s without.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -critical_nets_percentage 0 \
                           -allow_congestion -verbose

# Repair runs again with global-route parasitics. Nets whose cells stand on
# both sides of a buffer row are estimated straight across it at placement
# and routed round it, up to 0.36 pF on a small gate (run 10). Antennas
# are repaired in the hook with a ratio margin.
export SKIP_INCREMENTAL_REPAIR      = 0
export SKIP_ANTENNA_REPAIR          = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Plain fill only, because the kit's decap cells break Metal1 spacing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
