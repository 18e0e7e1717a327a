==========================================
Run 09: core height from the measured area
==========================================

The plan sized the core for 0.75 mm2 of cells. After the first clock tree
the cells took 0.873 mm2 (run 04), and utilization was 56%. At the
specification's 52% with the same 2,260 um width the core height is
(0.873 + 0.950) / 0.52 / 2.26 = 1,551 um. This run rebuilt synthesis,
floorplan, placement, the tree and the global route at that height
(``make grt CORE_HEIGHT=1551`` in a build folder of its own, 8 threads,
about 17 min to the end of the global route). The rows and bands are
placed from the north edge, so the extra 107 um went to the south strip,
round the window macro and the target list, where run 07 overflowed.

1. Results
==========

The table compares run 07 and the final placement of runs 03 to 07 with
this run.

=====================================  ==================  ==========
Figure                                 Runs 03 to 07       Run 09
=====================================  ==================  ==========
Core                                   2,259.8 x 1,444.0   2,259.8 x
                                                           1,549.8
Utilization at placement               53%                 49.9%
Overflow at placement (10 rounds)      2,727               1,963
Gap overflow, rows 2 and 3             31, 36              20, 19
Overflow near the target list          204                 0
Overflow near peak list B              145                 148
clk setup after the tree               +0.039 ns           met
Hold after the tree, fast              +0.048 ns           +0.05 ns
Hold buffers after the tree            450                 474
Global-route overflow with the tree    2,525 (run 07)      913
=====================================  ==================  ==========

The global route of the tree database, before antenna repair:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          208419         77903           37.38%             1 /  3 / 212
    Metal3          407343        157377           38.64%             2 /  0 / 57
    Metal4          591916         72526           12.25%             0 /  3 / 518
    Metal5          805111        127909           15.89%             2 /  1 / 126
    Total          2012789        435715           21.65%             5 /  7 / 913

2. Decision
===========

The flow's default core height is now 1,551 um, and the sign-off power
feeds moved to 1/4 and 3/4 of the new height. ``check-floorplan`` passes
on this placement. The overflow that remains is mostly vertical on
Metal4 beside rows 2 and 3 and below peak list B, which the twiddle ROM's
placement in band A explains (run 07). Detailed routing was not started in
this session.

3. Not checked
==============

Timing after the tree is the flow's own report with placement parasitics.
The global route stage was still in its antenna repair when this record
was written.
