# ============================================================================
# mimetite_rsp_func.sdc    Function mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period  7.5 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
create_clock -name tck  -period 50.0 [get_ports tck]

set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable held off in function
set_case_analysis 0 [get_ports scan_en]

# TAP scan-mode bit clear: reset synchronizers and macro read registers
# are in their functional path
set_case_analysis 0 [get_pins {u_tap.scan_mode*/Q}]

# TAP MBIST bit clear: the MBIST controller is idle
set_case_analysis 0 [get_pins {u_tap.mbist_bit*/Q}]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# Each crossing passes an rsp_sync or is held data qualified by one. It
# is bounded by the faster period, and its hold check is dropped.
set_max_delay  7.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]  ;# APB request, address, data
set_false_path -hold                     -from [get_clocks pclk] -to [get_clocks clk]  ;# APB request, address, data
set_max_delay  7.5 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk] ;# APB acknowledge, read data, reset, irq
set_false_path -hold                     -from [get_clocks clk]  -to [get_clocks pclk] ;# APB acknowledge, read data, reset, irq
set_max_delay  7.5 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks tck]  ;# MBIST done, running, result
set_false_path -hold                     -from [get_clocks clk]  -to [get_clocks tck]  ;# MBIST done, running, result

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {smp_* tgt_ready apb_*}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {tms tdi trst_n}]

set_load 0.020 [all_outputs]
set_load 0.050 [get_ports tdo]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and presetn enter their own reset synchronizers. A zero input
# delay on the domain clock starts each bound, which is the domain period
# with no removal check.
set clk_ref  [at_mean_arrival clk]
set pclk_ref [at_mean_arrival pclk]

set_input_delay {*}$clk_ref  0.0 [get_ports rst_n]
set_input_delay {*}$pclk_ref 0.0 [get_ports presetn]

set_max_delay   7.5 -ignore_clock_latency -from [get_ports rst_n]   ;# core reset into rsp_reset_sync
set_false_path -hold                      -from [get_ports rst_n]   ;# core reset into rsp_reset_sync
set_max_delay  20.0 -ignore_clock_latency -from [get_ports presetn] ;# APB reset into rsp_reset_sync
set_false_path -hold                      -from [get_ports presetn] ;# APB reset into rsp_reset_sync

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

# Idle here: the gated scan enable is held at 0, so scan_in reaches only
# inactive scan inputs and scan_out is held low. scan_in keeps the shift
# share of the period (18 of 40 ns) so that every input has a delay.
set_input_delay {*}$clk_ref -max 3.375 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_ref -min 0.0   [get_ports {scan_in[*]}]
