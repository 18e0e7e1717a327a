# ============================================================================
# mimetite_rsp_shift.sdc    Scan shift mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives all three clocks from one source in one phase, so
# paths between them are timed as ordinary single-cycle paths.
create_clock -name clk  -period 40.0 -waveform {0.0 20.0} [get_ports clk]
create_clock -name pclk -period 40.0 -waveform {0.0 20.0} [get_ports pclk]
create_clock -name tck  -period 40.0 -waveform {0.0 20.0} [get_ports tck]

set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The held APB words and the MBIST request reach clk registers only at D,
# which a scan flop selects only with scan_en low, in the capture cycles
# that the capture constraints time as crossings. The clk tree is about
# 3 ns later than the pclk tree, so these hold checks would stand for
# nothing. The chains cross into clk through lockup latches, which stay
# timed.
set_false_path -hold -from [get_cells {u_apb_bridge.reg_addr* u_apb_bridge.reg_wdata* u_apb_bridge.reg_write* u_apb_bridge.request_q*}] \
  -to [get_clocks clk] ;# functional APB crossing, D selected only in capture
set_false_path -hold -from [get_cells {u_tap.mbist_bit*}] -to [get_clocks clk] ;# MBIST request, D selected only in capture

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en is not held: it is timed to the SCE pin of every scan flop and
# to the test enable of every clock gate with its 18 ns budget at the shift
# period, for its change between shift and capture. The functional input
# of each scan flop is timed at the shift period too.

# TAP scan-mode bit set: resets bypass their synchronizers, clock gates
# are open and the gated scan enable follows scan_en
set_case_analysis 1 [get_pins {u_tap.scan_mode*/Q}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {smp_* tgt_ready apb_*}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {tms tdi trst_n}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {scan_en scan_in[*]}]

set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {tdo scan_out[*]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# In scan mode rst_n and presetn reach the register reset pins directly
# and are held inactive by the tester while shifting. A zero input delay
# starts each bound, which is the shift period with no removal check.
set clk_ref  [at_mean_arrival clk]
set pclk_ref [at_mean_arrival pclk]

set_input_delay {*}$clk_ref  0.0 [get_ports rst_n]
set_input_delay {*}$pclk_ref 0.0 [get_ports presetn]

set_max_delay  40.0 -ignore_clock_latency -from [get_ports rst_n]   ;# core reset, bypassing rsp_reset_sync
set_false_path -hold                      -from [get_ports rst_n]   ;# core reset, bypassing rsp_reset_sync
set_max_delay  40.0 -ignore_clock_latency -from [get_ports presetn] ;# APB reset, bypassing rsp_reset_sync
set_false_path -hold                      -from [get_ports presetn] ;# APB reset, bypassing rsp_reset_sync

# ----------------------------------------------------------------------------
# Sample and target streams (clk)
# ----------------------------------------------------------------------------

set_input_delay  {*}$clk_ref -max 3.0 [get_ports {smp_valid smp_tag[*] smp_data[*]}]
set_input_delay  {*}$clk_ref -min 0.0 [get_ports {smp_valid smp_tag[*] smp_data[*]}]
set_input_delay  {*}$clk_ref -max 3.4 [get_ports tgt_ready]
set_input_delay  {*}$clk_ref -min 0.0 [get_ports tgt_ready]
set_output_delay {*}$clk_ref -max 3.4 [get_ports {tgt_valid tgt_data[*]}]
set_output_delay {*}$clk_ref -min 0.0 [get_ports {tgt_valid tgt_data[*]}]

# ----------------------------------------------------------------------------
# APB and interrupt (pclk)
# ----------------------------------------------------------------------------

set_input_delay  {*}$pclk_ref -max 9.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay  {*}$pclk_ref -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$pclk_ref -max 9.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}$pclk_ref -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]

# ----------------------------------------------------------------------------
# TAP (tck)
# ----------------------------------------------------------------------------

set tck_ref [at_mean_arrival tck]

# trst_n release is timed as recovery and removal at the TAP registers
set_input_delay  {*}$tck_ref -max 25.0 [get_ports {tms tdi trst_n}]
set_input_delay  {*}$tck_ref -min  0.0 [get_ports {tms tdi trst_n}]

# tdo is launched on the falling edge of tck and its budget counts from it
set_output_delay {*}$tck_ref -clock_fall -max 25.0 [get_ports tdo]
set_output_delay {*}$tck_ref -clock_fall -min  0.0 [get_ports tdo]

# The TAP state bit that gates tdo (rsp_tap, tdo_enable) changes only at
# rising tck edges at which the tdo flop already holds 0, so it never
# launches a change of tdo, and its setup check against the falling-edge
# budget stands for nothing; the testbench asserts the premise at every
# rising edge. Its hold check stays.
set_false_path -setup -from [get_cells {u_tap.state_q?2?*}] -to [get_ports tdo] ;# tdo gate, changes only while the tdo flop is 0

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set_input_delay  {*}$clk_ref -max 18.0 [get_ports {scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$clk_ref -min  0.0 [get_ports {scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]

# Chain 0 begins at the TAP's falling-edge tdo flop, so its input is
# measured against the tck tree, which is about 2 ns earlier than clk's
set_input_delay  {*}$tck_ref -max 18.0 [get_ports {scan_in[0]}]
set_input_delay  {*}$tck_ref -min  0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$clk_ref -max 18.0 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_ref -min  0.0 [get_ports {scan_out[*]}]
