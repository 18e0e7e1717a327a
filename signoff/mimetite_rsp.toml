# ============================================================================
# mimetite_rsp.toml    Sign-off configuration of the block
# ============================================================================

include = "signoff/mimetite_rsp.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/mimetite_rsp/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/mimetite_rsp/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/mimetite_rsp/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/mimetite_rsp_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["flow/sdc/mimetite_rsp_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/mimetite_rsp_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["flow/sdc/mimetite_rsp_capture.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
