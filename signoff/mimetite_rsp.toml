# ============================================================================
# mimetite_rsp.toml    Sign-off configuration of the block
# ============================================================================

include  = "signoff/mimetite_rsp.limits.toml"
design   = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

# The ECO round writes a flow variant of its own. Once it has run, the
# sign-off target passes -D variant=eco. Trials on an earlier database
# use -D odb=build/mimetite_rsp/placed.odb.
[vars]
variant = "base"
odb     = "build/mimetite_rsp/orfs/results/ihp-sg13g2/mimetite_rsp/$variant/6_final.odb"
gds     = "build/mimetite_rsp/orfs/results/ihp-sg13g2/mimetite_rsp/$variant/6_final.gds"

[files]
synth = "build/mimetite_rsp/synth.v"
odb   = "$odb"
gds   = "$gds"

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
sdc  = ["flow/sdc/mimetite_rsp_shift.sdc", "flow/sdc/mimetite_rsp_shift_enable.sdc"]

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
# Power feeds
# ----------------------------------------------------------------------------

# The chip taps each rail from its TopMetal2 straps at 1/6, 1/2 and 5/6 of
# the core width and 1/4 and 3/4 of its height. The core spans x = 10.08 to
# 2,269.92 um and y = 11.34 to 1,561.14 um, which puts the taps at x = 386.72,
# 1,140.00 and 1,893.28 um and y = 398.79 and 1,173.69 um. Each feed is
# placed on the centre line of the nearest TopMetal1 strap of its own net
# (6 um wide, 75.6 um pitch), at most 26 um from the tap.
[power.sources]
VDD = [["TopMetal1",  369.18,  398.79], ["TopMetal1",  369.18, 1173.69],
       ["TopMetal1", 1125.18,  398.79], ["TopMetal1", 1125.18, 1173.69],
       ["TopMetal1", 1881.18,  398.79], ["TopMetal1", 1881.18, 1173.69]]
VSS = [["TopMetal1",  406.98,  398.79], ["TopMetal1",  406.98, 1173.69],
       ["TopMetal1", 1162.98,  398.79], ["TopMetal1", 1162.98, 1173.69],
       ["TopMetal1", 1918.98,  398.79], ["TopMetal1", 1918.98, 1173.69]]

# ----------------------------------------------------------------------------
# Crossings, functional
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request_q", "u_apb_bridge.ack_q"]
reason = "four-phase APB request and acknowledge, each through its own rsp_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.g_sync_assert.stage3"]
reason = "the synchronized core reset is sampled as a level into pclk so that the bus side can answer with an error while it is low"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.irq_level"]
reason = "interrupt level, synchronized into pclk as irq"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.mbist_bit", "u_mbist.done", "u_mbist.running"]
reason = "MBIST request into clk and MBIST status into tck, each bit through rsp_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.reg_addr", "u_apb_bridge.reg_wdata", "u_apb_bridge.reg_write"]
reason = "APB address, data and direction are held from the setup phase until the acknowledge and are used only while the synchronized request is high. The window write-data pin register loads only under that request."

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.rdata_hold_q", "u_apb_bridge.err_hold_q"]
reason = "read data and error are held from the register access and are loaded on the pclk side only by the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.fail_vector", "u_mbist.first_macro", "u_mbist.first_address"]
reason = "MBIST results are stable once done is set and are captured in tck only while the synchronized done is valid"

# The scan-mode bit (u_tap.scan_mode) is static and needs no entry. Every
# mode holds it by case analysis, so it forms no crossing to list.

# ----------------------------------------------------------------------------
# Crossings, resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1"]
modes  = ["func", "mbist"]
reason = "core reset, asserted and released through three clk stages"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_bridge.u_reset_sync_pclk.stage1", "u_apb_bridge.u_reset_sync_pclk.stage2"]
modes  = ["func", "mbist"]
reason = "APB reset, asserted at once and released through two pclk stages"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "in scan mode both resets bypass their synchronizers and reach their registers directly, and the scan protocol holds them high through shift and capture, so neither changes while the clocks run"

# In scan mode both reset synchronizers are bypassed. The test protocol
# holds rst_n and presetn inactive through capture, and the capture
# constraints set them by case analysis, so they form no crossing there.

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) where a scan chain changes clock domain"

[[allow]]
what   = "constant_output"
names  = ["apb_prdata[18]", "apb_prdata[19]", "apb_prdata[21]", "apb_prdata[23]",
          "apb_prdata[25]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "above bit 17 only the ID register drives read data, and these bits are 0 in 0x4D525350"

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the bridge starts a request in the setup phase and raises pready only in a later access phase, so penable adds nothing"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
          "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
          "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
          "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable field lies above bit 16, and reserved bits ignore writes"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# ----------------------------------------------------------------------------
# Scan ports outside shift
# ----------------------------------------------------------------------------

# The specification budgets scan ports in shift only. Elsewhere scan_in is
# idle behind the gated scan enable and keeps the shift share of the clk
# period (18 of 40 ns, 3.375 of 7.5 ns), so that every input has a delay.
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func", "mbist", "capture"]
input_ns = [0.0, 3.375]
