=======================================================
Run 15: a balanced clk tree, and the target list turned
=======================================================

Run 15 continued run 14's clone at commit 4078e14, with the stamps keeping
synthesis, floorplan and placement, and rebuilt the tree with the review's
fixes (doc/design_review.rst, DR-26 to DR-33): clock gates copied per zone,
each gate and early tap padded with measured buf_2 stages, macro clocks
fed within their zone, and the last incremental global route allowed to
keep overflow. It ran the tree, the global route and most of the final
stage, and was stopped once run 16 carried a floorplan fix that it lacked.

1. Tree
=======

The table gives the clk tree after the tree stage at the slow and fast
corners, with placement parasitics (``check_clocks.tcl``), against trial
A of run 14.

=============================  ==================  ==================
Figure                         Trial A (run 14)    Run 15
=============================  ==================  ==================
clk insertion, slow            2.213 to 4.092 ns   2.756 to 3.149 ns
clk skew, slow                 1.879 ns            0.393 ns
clk skew, fast                 --                  0.211 ns
Delay stages at the taps       --                  17
Macro lead outside 0.5 to 1.0  1 of 12             3 of 12 (1.14 to 1.19 ns)
Clock nets across a macro      --                  40, all across the target list
=============================  ==================  ==================

The skew now meets the plan's 0.75 ns at both corners. The three band A
macros that lead by too much were reported at 0.90 ns by the tree stage
itself, so repair and legalization after the macro feeds moved their
registers' clocks by about 0.28 ns. All 40 clock nets across a macro are
south-east leaf nets whose registers lie above the target list and whose
buffers the tree builder placed under it.

2. Global route
===============

The global route had no overflow. Repair with global-route parasitics
ended at -0.871 ns, 28 endpoints. The worst path starts at a CFAR B window
register under the copy of CFAR B's clock gate in the south-east zone::

    0.341  2.139  1.673  3.103 ^ u_cfar_b.u_window_gate.u_cell_south_east/GCLK (sg13g2_slgcp_1)

The gate stood at the middle of its registers (1,914, 453 um), and the
tree builder put its root buffer at the middle of their box, under the
target list (1,880, 94 um). The gate's weak output drove the 0.34 pF wire
between them, and its registers clocked 1.7 ns late.

3. Trial D
==========

Trial D rebuilt the tree on run 15's placement with three more changes:
each gate moved beside its tree's root buffer, the corner beside and under
the target list made a zone of its own, and the macro feeds picked again
at the end of the tree stage. The table gives its clk tree as above.

=============================  ==================
Figure                         Trial D
=============================  ==================
clk insertion, slow            2.556 to 2.923 ns
clk skew, slow                 0.367 ns
clk skew, fast                 0.223 ns
Gated groups, mean             2.623 to 2.755 ns (ungated 2.771 ns)
Macro lead outside 0.5 to 1.0  4 of 12 (0.44 to 0.48 ns)
Clock nets across a macro      36, all across the target list
=============================  ==================

The tree stage's own measure gave the same four macros a lead of 0.66 to
0.72 ns, so the stage and the check disagree by about 0.22 ns for band A
in both directions between runs 15 and D, and the cause was not found.
The changes of trial D were not adopted, because run 16 (the target list
turned) was already under way and trial D did not improve on it in the
checks above. They stand as the next step for the lead and the crossings.

Not done in run 15: the end of the final stage, the ECO round and
sign-off.
