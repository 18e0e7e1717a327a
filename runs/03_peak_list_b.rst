====================================================
Run 03: peak list B at mid-band and capped bank gaps
====================================================

Run 01 overflowed global routing by 5,113, and 2,534 of it lay within
20 um of peak list B. The list stood at the top of band B against row 3
and spanned the whole east column, so the vertical nets between the south
strip and band A had only the 50 um opening beside rows 2 and 3. This run
(``make place``, 8 threads, 12 min 40 s) moved list B down to the middle
of band B's height, still flush east and R0, and halved the vertical
capacity of the four bank gaps on Metal2 and Metal4 in global routing. The
channel report was also taken with the layer adjustments that the routing
stage uses (0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5),
in place of 0.3 on every layer.

1. Results
==========

The table compares the channel report of run 01 with this run. Both
global routes in it ran 10 rip-up rounds. Note that the capacities
differ, so the totals compare the floorplans only roughly.

==============================  =================  =================
Figure                          Run 01             Run 03
==============================  =================  =================
Layer adjustments               0.3 on all layers  0.65, 0.5, 0.15
Total overflow                  5,113              2,807
Overflow near peak list B       2,534              493
Overflow near the target list   292                234
Nets across peak list B         189                140
Nets in the row 2 gap           32                 10
Nets in the row 3 gap           33                 9
Overflow in the row 2 gap       16                 48
Overflow in the row 3 gap       34                 35
clk setup WNS (ideal clocks)    +0.128 ns          -0.526 ns
Utilization                     53.3%              53%
==============================  =================  =================

The nets across each row and its gap are listed below (``make place``,
``place_channels.rpt``).

=====  ===========  ===========  ============
Row    Nets across  Nets in gap  Gap overflow
=====  ===========  ===========  ============
1      0            0            0
2      307          10           48
3      317          9            35
4      100          4            0
=====  ===========  ===========  ============

The gap caps moved most nets out of the gaps. The overflow that remains
there is counted on gcells that straddle the bank edges and is not
carried by gap nets alone.

A global route with the full 30 rounds on the same placement ended at
1,935, mostly vertical on Metal4:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          190155         76609           40.29%             0 /  2 / 313
    Metal3          370688        160280           43.24%             4 /  1 / 160
    Metal4          469105         66051           14.08%             1 /  6 / 1232
    Metal5          643303        119390           18.56%             4 /  1 / 230
    Total          1673251        422330           25.24%             9 / 10 / 1935

2. Findings
===========

The overflow left after 30 rounds has three sources. The largest lies just
below peak list B, where the CFAR B window registers (``u_cfar_b.window``)
were placed on both sides of the list and their nets cross it. The second
is at the target list, whose pins face south while the solver above it
writes it, so its 64 write data bits wrap round the macro. The third is
the twiddle ROM, which was placed in band A at x = 500 um instead of
between the bands' east ends, so that its outputs to butterfly B cross
rows 2 and 3.

The clk setup miss is a placement effect. Its worst path starts at the
buffer port select register ``u_port_ch0a.point_odd_delay[2]``, which
drives 0.25 pF with a slew of 1.6 ns through ``buf_1`` cells into CFAR A.
Timing repair after the tree is expected to fix it.

3. Not checked
==============

The overflow at 30 rounds was not reduced further in this run.
