=================================================
Run 01: first placement on the designed floorplan
=================================================

The first full-size run took the RTL at U = 2 through hierarchical
synthesis for the unit count, flat synthesis, the designed floorplan, the
power grid, scan flop swap, global and detailed placement and scan
stitching (``make place``, 8 threads, 11 min 57 s). Timing was read at the
slow corner with ideal clocks, scan flops, clock gates, 5% OCV and 0.23 ns
setup uncertainty.

1. Results
==========

The table gives the main figures of the run.

==============================  ===================================
Figure                          Run 01
==============================  ===================================
Cells, without buffers, ties    33,264
Flops (scan swapped)            6,191 (6,169, TAP state kept out)
Utilization                     53.3% (cells 788,569 um2, macros
                                949,728 um2, core 3,263,119 um2)
clk setup WNS                   +0.128 ns (goal -0.375 ns)
pclk setup WNS                  +4.907 ns
tck setup WNS                   -1.134 ns
clk hold WNS (before the tree)  -0.651 ns
Scan chains                     8, 771 to 772 flops, 2 lockups
Global-route overflow           5,113
==============================  ===================================

The worst clk endpoints were the window multiply of the input unit
(``u_input.product_lo``, +0.13 ns) and the solver's output word
(+0.15 ns). The clk hold misses are at the macro inputs, which the early
macro clock of the plan (section 9) is meant to cover after the tree.

2. Findings
===========

``tck`` failed on ``trst_n`` into the reset pin of the falling-edge
``tdo`` flop, a recovery check of -1.13 ns that no layout can meet,
because ``trst_n`` has the 25 ns TAP budget and the falling edge comes
25 ns after the rising one. The flop lost its asynchronous reset: the
controller is held in Test-Logic-Reset by ``trst_n`` and clears ``tdo`` at
the next falling edge.

Global routing overflowed by 5,113, almost all vertical and over
macros. The net counts across the macro rows are listed below.

=====  ===========  ===========  ============
Row    Nets across  Nets in gap  Gap overflow
=====  ===========  ===========  ============
1      0            0            0
2      308          32           16
3      307          33           34
4      97           25           0
=====  ===========  ===========  ============

Peak list A had 0 nets across and no overflow, the target list 85 nets
and 292 overflow, and peak list B 189 nets and 2,534 overflow within
20 um. Peak list B stood at the top of band B against row 3 and spanned
the whole east column, so every vertical net from the south strip to band
A had to pass the 50 um opening beside rows 2 and 3. The next run moves
list B to the middle of band B's height and caps the bank gaps at half
their tracks.

3. Not checked
==============

Clock trees, routing, the fast corner and IR drop were not run.
``signoff --early`` was run afterwards on this database and first failed
on scan input delays outside shift and on bounds that matched no path;
after those constraint fixes it passed lock, constrained, sdc and
exceptions.
