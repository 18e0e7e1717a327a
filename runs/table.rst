================
Runs at a glance
================

The table lists each run of the physical flow with its last stage and main
figures. Slack is the worst of all clocks at the slow corner for setup and
at the fast corner for hold, with the flow constraints after the tree and
placement parasitics. Overflow is that of a global route with 30 rip-up
rounds, and the cell area excludes macros and fill.

===  =========  ========  ========  ========  ========  =====  ===========
Run  Stage      WNS, ns   TNS, ns   Hold WNS  Overflow  DRC    Cell area,
                                    ns                         um2
===  =========  ========  ========  ========  ========  =====  ===========
01   place      -1.134    -1.18     --        5,113     --     788,569
03   place      -0.526    -12.19    --        1,935     --     789,583
04   cts        +0.039    0.00      +0.048    1,311     --     873,225
05   cts        -2.544    -25.58    +0.048    1,925     --     876,822
06   grt        +0.039    0.00      +0.048    --        --     873,225
07   grt (1)    +0.039    0.00      +0.048    2,525     --     --
08   place (2)  --        --        --        --        --     --
09   grt (1)    +0.000    0.00      +0.05     913       --     --
10   grt (3)    -4.357    -751.14   -0.544    0         --     877,054
11   signoff    -15.259   -2997     -2.719    0         0      877,163
12   signoff    -1.932    -74.76    -0.110    0         0      896,736
13   grt (3)    -1.338    -190.5    -0.300    0         --     --
14   grt (4)    -0.480    --        +0.019    0         --     --
15   grt (3)    -0.871    -9.8      +0.050    0         --     --
16   signoff    +0.158    0.00      +0.017    0         0      884,810
17   eco (5)    -0.133    -0.1      +0.050    0         --     --
18   signoff    +0.056    0.00      +0.028    0         0      888,530
19   cts (6)    --        --        --        --        --     --
20   signoff    +0.154    0.00      +0.038    0         0      887,300
21   signoff    +0.145    0.00      +0.039    0         0      887,285
22   signoff    +0.083    0.00      +0.030    0         0      896,707
23   signoff    +0.032    0.00      +0.028    0         0      896,081
24   grt        -0.858    -11.80    +0.050    0         --     854,631
25   cts        +0.030    0.00      +0.051    --        --     838,226
26   signoff    +0.031    0.00      +0.034    0         0      872,438
27   cts (7)    --        --        --        --        --     --
28   cts        +0.040    0.00      +0.049    --        --     855,867
29   eco (8)    +0.035    0.00      +0.023    0         --     870,640
30   signoff    +0.035    0.00      +0.027    0         0      870,640
31   signoff    +0.045    0.00      +0.027    0         0      870,732
32   signoff    +0.162    0.00      +0.030    0         0      871,618
33   signoff    +0.170    0.00      +0.029    0         0      893,260
34   signoff    +0.147    0.00      +0.033    0         0      889,720
===  =========  ========  ========  ========  ========  =====  ===========

Runs 01 and 03 were read with ideal clocks and the function constraints. The worst slack of run 01 is ``tck`` (a recovery check into the ``tdo`` flop, removed in the RTL afterwards), and its clk setup slack was +0.128 ns. Its overflow comes from 10 rip-up rounds at an adjustment of 0.3 on every layer. Run 02 is a simulation and has no row. The
overflow of runs 03 to 05 comes from a global route of the placement
before the tree, that of run 07 from the routing stage with the tree.
Run 06 was stopped in global routing. Run 07 (1) was still in antenna
repair at the end of the global route stage, and its slack is that of
the tree. Run 08 (2) stopped in global placement (``RSZ-2008``). Run 10 (3)
is read with global-route parasitics. Run 11 is the first routed layout,
judged by ``signoff`` with extracted parasitics in every mode, and its
slack is the worst of all modes and corners (setup at slow in func, hold
at slow in shift); its DRC count is that of the KLayout deck. Run 12 is
``make signoff`` on the ECO layout, read the same way (setup at slow in
capture, hold at fast); its TNS is that of the worst mode.

Run 13 is read with global-route parasitics. Runs 14 and 15 are the
repair results with global-route parasitics and the fitted layer RC, as
the flow logs them. Run 14 (4) stopped at the end of the global route
stage (``GRT-0232``), and run 15 was stopped in the final stage once run
16 superseded it. Run 16 is
``make signoff`` on the ECO layout, read as run 12 (setup at slow in func
and mbist, hold at fast), with every mode meeting setup and hold.

Run 17 (5) stopped in its ECO stage, and its slack is the repair result at
global route with global-route parasitics. Run 19 (6) was a fresh clone
of the same commits as run 18, stopped at the tree stage to free the
cores for run 20. Runs 18 and 20 are ``make signoff`` on the ECO layout,
read as run 16; both began at the tree stage from run 17's placement,
which is the same database as run 16's.

Run 21 is a whole run from an empty build folder on a fresh clone:
``make final`` at 539babb, then ``make signoff`` at a3740c6, which
changes only the ECO stage, read as run 16 (``runs/21_closure.rst``).

Run 22 is a trial from an empty build folder of the flow with every RTL
register kept apart (``runs/22_trial.rst``), and run 23 the release run of
release 1.2, one ``make signoff`` from an empty build folder at commit
4da67d9 (``runs/23_release.rst``). Both are read as run 16, except that
run 23's hold figure is the worst of all corners, at slow in shift.

Runs 24 and 25 are trials of the clock tree's buffer sizes on run 23's
placement (record of runs 24 to 28). Run 24 is read at global route
with global-route parasitics, run 25 at the tree stage. Run 26 is the
first whole run with clock gating and the sized tree, one ``make
signoff`` from an empty build folder at commit 6c98e49, read as run 16
(hold at fast). Run 27 (7) was stopped in its tree stage, and its build
went on as run 28 at a later commit, read at the tree stage with
placement parasitics.

Run 29 (8) continues run 27's build again at commit 1598869, from the
same placement, through the ECO stage, and is read from the flow's own
report of its ECO layout with the flow constraints and extraction. Run
30 is one ``make signoff`` from an empty build folder at commit 1598869,
and run 31 ``make signoff`` at commit 3e3b484 on a copy of run 30's build,
which reran the ECO, the sign-off run and the own checks (record of runs
30 and 31). Both are read as run 16 (hold at fast); run 31 is release
1.3. Run 32 is ``make eco`` from an empty build folder at commit 7cff3d1
and ``make signoff`` at commit f52d6dc on the same build, read as run 16;
it is release 1.4 (record of run 32).

Run 33 is ``make cts`` from an empty build folder at commit d13e478,
then ``make eco`` and ``make signoff`` at commit 894029d on the same
build, read as run 16 (record of run 33). It adds antenna diodes at the
SRAM pins, which account for most of its larger cell area.

Run 34 is ``make cts`` from an empty build folder at commit bd01d3b,
then ``make eco`` and ``make signoff`` at commit 75eb289 on the same
build, read as run 16 (record of run 34). Its SRAM input diodes are
placed before global placement, and peak list B stands 10.9 um higher.
