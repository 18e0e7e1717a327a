===================================================================
Run 22: registers kept apart, trial of the release 1.2 flow
===================================================================

Run 22 was a trial from an empty build folder, in a copy of the working
tree whose flow inputs equal commit 3bc77f7: synthesis keeps every RTL
register as its own flop, and the ECO buffers macro outputs above 90% of
a limit and holds antenna diodes out of its fan-out repair. The bench and
reference model of commit 2eccde4 were copied in before the sign-off
stage. ``make final`` ran with 8 threads on cores 0 to 7 and ``make
signoff`` with 6 on cores 0 to 6, partly beside other runs, so its times
are not the flow's. It found two faults that the release run needed
fixed, and it gave the first figures of the unmerged netlist.

1. Registers kept apart
=======================

The synthesis hook marks every register cell keep before optimization,
so that Yosys's ``opt_merge`` leaves equal registers apart. The table
compares the synthesis of run 21 with that of run 22.

==============================  ==============  ==============
Figure                          Run 21          Run 22
==============================  ==============  ==============
Flops                           6,321           6,460
Mapped cells                    48,980          49,325
Cell area, um2                  1,647,072       1,655,746
Per-unit count (hierarchical)   33,384          33,502
==============================  ==============  ==============

The 139 new flops are the 130 registers that had been merged (the
address pin registers of eight buffer wrappers, 12 bits of
``u_fft.u_control.enable_delay``, read-data hold bits of the APB bridge,
the BIST in-range flags of the list wrappers and copies in the
butterflies and port units) and 9 bits of ``u_input.product_lo``. The
cost is 0.5% of cell area.

signoff's rtl check passed on the final netlist (6,597 registers, 101
outputs and 3,388 macro inputs proved equal to the RTL), and again on the
ECO netlist in ``make signoff``. The pending row had put the fault on the
resizer's pin swaps at global route, which made the check fail only
together with the merged registers (run 21, section 4). Whether this
run's global route swapped pins was not counted. With the registers
apart the check passes, so the row was removed.

2. ECO
======

Round 1 found 26 pins over their slew or capacitance limits, against 74
in run 21, and 13 macro outputs above 90% of a limit, up to 76.58 fF at
``u_mem_targets.u_macro/A_DOUT[30]``. It put 24 pin buffers in, held 223
antenna diodes out of the design-rule repair, which then put in 114
buffers and resized 24 cells, and rerouted 1,778 nets. Round 2 read the
extraction of that layout and found no pin over a limit and no macro
output above 90%, but a hold miss of -0.060 ns at
``u_mem_ch0b_odd.u_macro/B_DIN[28]``, which it mended with 2 buffers.
Round 3 found nothing and stopped. The flow's report of the ECO layout
gives +0.083 ns setup and +0.022 ns hold, and the scan-mode path from
``tck`` that missed its 7.5 ns budget by 0.644 ns in run 21 now meets it
with +0.660 ns.

3. Sign-off
===========

signoff 1.6d ended ``SIGNOFF FAIL`` with 26 checks passed and three
failed.

- electrical: two stages of CFAR B's south-east gate tree,
  ``clkbuf_1_0_0`` and ``clkbuf_1_1_0``, drive 16 buf_16 children each
  against the fanout limit of 8, in every mode and corner. The tree
  builder made its H-tree one level shallower than in run 21 (two
  stages of 16 where run 21 had four of 8). A new step after the tree,
  ``tree_fanout.tcl``, splits such a stage into copies on the same input
  net; on run 22's tree database it left no stage over 8.
- gatesim: run ``test=tap`` failed on the ECO netlist from every start
  (``scan_out 40 with scan_en low``). Its new step holds the gated scan
  enable high for 20 ``clk`` edges, which shifts the netlist's chains.
  The stream checker now judges ``scan_out`` only with ``scan_en`` low,
  and the run resets the block when ``scan_out`` moved during the step.
  Gate simulation then passed 20 of 20 on run 22's ECO netlist.
- record: 3,586 excepted endpoints against 3,463 in ``runs/signoff.csv``,
  from the new registers. The file is renewed by the release run.

Everything else passed: setup and hold in every mode and corner, DRC
(1,864 s), LVS, antennas, IR drop, equivalence, crossings, bench,
coverage and mutants (28 of 30, survivors 12 and 24). The own checks of
floorplan, reset, MBIST, scan (6,426 flops in chains of 803 and 804),
layout (clk skew 0.590 ns at slow and 0.241 ns at fast, every macro lead within 0.5 to
1.0 ns) and ``rtl-synthesis`` passed.
