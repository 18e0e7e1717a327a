# ============================================================================
# synth_keep_regs.tcl    Keep every register of the RTL as its own flop
# ============================================================================
#
# Sourced by the flow's synthesis (SYNTH_CANONICALIZE_TCL) once the RTL is
# read and before any optimization. Flat synthesis otherwise merges
# registers that have the same inputs: release 1.1's netlist had 130 such
# merges, 80 of them read or write address pin registers of two buffer
# wrappers whose macros face each other across a band. One flop then drove
# both macros from one clock zone, against the plan's rule that every macro
# reads its own pin registers, and the rtl check of the final netlist found
# those registers without a partner. The keep attribute stops the merge
# (opt_merge skips kept cells), so that registers map one to one onto the
# RTL. It also stops the removal of a register whose output nothing reads
# or whose input is constant; the synthesis report counts those.

yosys -import

set ff_types {$dff $dffe $adff $adffe $sdff $sdffe $sdffce $aldff $aldffe $dffsr $dffsre}
set sel {}
foreach t $ff_types { lappend sel "t:$t" }
select -set rsp_regs {*}$sel
log "synth_keep_regs: [llength [tee -q -s result.string select -list @rsp_regs]] register cells kept"
setattr -set keep 1 @rsp_regs
select -clear
