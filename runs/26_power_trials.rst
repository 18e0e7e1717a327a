===================================================================
Runs 24 to 29: clock gating and a sized clock tree
===================================================================

Runs 24 to 29 bring the FFT-phase power down from release 1.2's 99.8 mW
toward the specification's goal of 75 mW (plan, section 13). Runs 24 and
25 are trials of the tree's buffer sizes on release 1.2's placement, to
the global route (run 24) and the tree (run 25), with 6 threads each. Run
26 is one ``make signoff`` from an empty build folder on a fresh clone at
commit 6c98e49, which adds the clock gates and the sized tree, with 8
threads on cores 6 to 13. It measures 66.6 mW, but fails the clock
checks, so it is a trial and not a release. Run 27 was the same flow with
the gate padding of section 5 and was stopped in its tree stage once the
cause of run 26's clock failures was found. Run 28 continues run 27's
build at commit 2c3d8ae, from its placement (which is the same database
as run 26's), with both fixes, and run 29 continues it again at commit
1598869 with the fix of section 8. The pictures show run 26's routed layout
and the cells of each unit after the ECO.

.. image:: 26_routed.png

.. image:: 26_units.png

1. Time by stage
================

The table gives run 26's stages, read from the times of the stage files
in the build folder, with the start of ``make signoff`` at 22:09:46.

=======================  ========  ========
Stage                    Minutes   Ends at
=======================  ========  ========
Synthesis                1.3       22:11:04
Floorplan                0.3       22:11:23
Placement                10.9      22:22:16
Clock tree               73.1      23:35:19
Global route             9.5       23:44:46
Detailed route           23.3      00:08:02
Final and extraction     3.4       00:11:27
ECO, three rounds        32.3      00:43:42
Sign-off run             33.3      01:17:00
Own checks               7.0       01:23:58
=======================  ========  ========

The tree stage took 73 minutes against 21.5 in run 23. It measures every
candidate feed of every clock gate with a new parasitic estimate of the
whole block, and the block now has 32 gate instances against 8.

2. Power before and after
=========================

The sign-off's power check measures the FFT phase of the workload at typ.
The table gives its figures for release 1.2 (run 23) and run 26, from
``runs/23_power_tables.txt`` and ``runs/26_power_tables.txt``
(``make power-tables``).

=========================  ==========  ==========
Figure (mW)                Run 23      Run 26
=========================  ==========  ==========
``power_mw``               99.8        66.6
Sequential                 36.0        24.2
Clock network              33.5        12.5
Macros                     17.6        17.6
Combinational              12.7        12.4
Leakage                    0.01        0.01
=========================  ==========  ==========

The units that the new gates stop in the FFT phase fell from about 5.8 uW
a flop to 0.1 to 0.3 uW, as the next table shows. CFAR A and B were gated
already. The FFT, the buffer wrappers and the clock tree stay the largest
consumers.

================  ======  ==========  ==========  ==============
Unit              Flops   Run 23 mW   Run 26 mW   Run 26 uW/flop
================  ======  ==========  ==========  ==============
CORDIC            432     2.49        0.04        0.10
Input unit        384     2.24        0.47        1.22
Pairing           360     2.09        0.06        0.16
Register file     307     1.77        0.98        3.20
Output unit       230     1.31        0.02        0.10
Solver            224     1.28        0.02        0.10
Target list       142     0.80        0.03        0.19
Peak lists A, B   208     1.16        0.06        0.28
MBIST             89      0.50        0.21        2.39
================  ======  ==========  ==========  ==============

The savings by item are estimated from these tables and from run 24.
The gated units' flops draw 11.8 mW less (13.6 to 1.9 mW). The clock
network draws 21.0 mW less, of which about 16.3 mW is the smaller tree
buffers alone (run 24 against release 1.2's own tree database, both at
the tree stage, read in OpenSTA with placement parasitics and release
1.2's sign-off activity: 34.2 to 17.9 mW) and the rest the gated
leaf trees, which stay idle in the FFT phase.

3. Clock tree
=============

The table compares the trees of the two ECO layouts, from
``runs/23_tree_report.txt`` and ``runs/26_tree_report.txt`` (``make
tree-report``, typ extraction) and the layout check at slow and fast.

=================================  ====================  ====================
Figure                             Run 23                Run 26
=================================  ====================  ====================
Tree cells                         1,731                 2,151
sg13g2_buf_16                      1,396                 0
sg13g2_buf_8, buf_4, buf_2         76, 12, 21            972, 747, 74
Inverters (dummy loads), gates     211, 8                326, 32
Clock-net capacitance, pin + wire  45.9 + 28.8 pF        33.0 + 37.1 pF
clk insertion at slow              2.545 to 3.159 ns     2.531 to 4.933 ns
clk skew at slow, fast             0.614, 0.256 ns       2.402, 0.776 ns
``clock_power_mw``                 33.5                  12.5
Clock-pin slew at typ              86 ps                 666 ps (10 pins)
=================================  ====================  ====================

4. Sign-off of run 26
=====================

``signoff`` inside run 26's ``make signoff`` ran every check. It passed
25 and failed four, as the table gives. The record check compares with
release 1.2's figures and fails because the power and cell area moved.

=================  ===========================================================
Check              Run 26
=================  ===========================================================
slack              setup +0.031 ns at slow, hold +0.034 ns at fast, every mode
electrical         fail: ``u_mbist.u_clock_gate.u_cell/GCLK`` 319 fF of 300 at
                   slow, in every mode; no other pin over
clocks             fail: clock-pin slew 666 ps at typ on 10 pins of the
                   twiddle ROM's gated tree (limit 150 ps)
power              66.6 mW, goal at most 75 mW met
ir                 0.30%
drc, lvs, antenna  0 markers, pass, 0 nets
bench, gatesim     15 of 15, 20 of 20
equiv, rtl         pass
mutants            fail: 25 of 30 (bar 85%), listed in ``signoff/pending``
=================  ===========================================================

The own checks passed except the layout check. Utilization is 52.0%,
hold buffers 0.68% of the cell area, scan 8 chains of 807 flops. The clk
skew is 2.402 ns at slow and 0.776 ns at fast (limit 0.75 ns), and six
clock nets cross a macro.

5. Causes and fixes
===================

MBIST's gate kept ``fail_q[4]``, the one MBIST register above buffer row
4, on its own tree, because a zone got a gate copy only for a cluster of
8 registers. The tree builder put the tree's root buffer above the row
and the gate below it, so the gate's output net and four tree nets
crossed the row. The router detoured the gate's net to 0.31 pF (SPEF),
and all 52 MBIST registers arrived 1.8 ns late (4.93 ns against a mean
of 2.91 ns). The twiddle ROM's gate crossed a row in the same way for 3
registers, which gave the 666 ps clock slew. The layout check already
reported the six crossings on the tree database (check-layout on
``cts.odb``). The fix copies a gate into every zone that holds any of its
registers (commit 2c3d8ae). In run 28 this gave four more copies: ROM 3,
MBIST 1, peak list A 2 and pairing 5 registers.

At the tree stage the south-east gate copies fed their registers 0.3 to
0.4 ns before the ungated ones (clock gate report: CORDIC 2.632 ns,
register file 2.621 ns, against 3.000 ns), and CFAR B's noise sum missed
setup by 0.147 ns there and by 0.442 ns after global-route repair (the
ECO recovered it to +0.031 ns). Each gate fed later moves its long wire
onto or off a branch stage that earlier gates hang on. One more measured
pass now pads every gate still more than 0.1 ns early (commit adfd026).
On run 26's tree database it put 20 stages, and every gate's registers
came within 0.1 ns of the ungated mean of 2.961 ns.

The ECO's first round again left a hold miss that its second round
mended (-0.008 ns at ``u_mem_peaks_a.u_macro/A_DIN[2]``, and one at
``u_mem_peaks_b.u_macro/A_DIN[0]``). The first round repairs hold before
its design-rule repair, and that repair put ``wire23593`` (buf_8) in
front of ``A_DIN[2]`` on the pin register's long net, which the hold
repair had not seen. The order is kept, because the resizer stops on a
change made after its placement estimate (EST-0104), and the second
round exists to mend such misses.

6. Power in each phase
======================

``make power-phases`` on each ECO layout with its typ extraction gives
the table (``runs/23_power_phases.txt``, ``runs/26_power_phases.txt``).
Its FFT figure is within 0.4% of the sign-off's on both layouts. The
pause is the last 0.83 us of the run, with status reads, and stands for
the idle block.

===========  ========  ==========  ==========  ==========  ==========
Phase        Length    Run 23 mW   Run 23 mA   Run 26 mW   Run 26 mA
===========  ========  ==========  ==========  ==========  ==========
Acquisition  30.75 us  57.1        47.5        30.4        25.3
FFT          34.56 us  99.5        82.9        66.4        55.3
Back end     20.99 us  54.7        45.6        39.8        33.2
Pause        0.83 us   49.5        41.3        23.0        19.2
===========  ========  ==========  ==========  ==========  ==========

At the specification's timing (1,024 words at 1 us and a 100 us pause)
one measurement takes 57.7 uJ on run 23's layout and 27.9 uJ on run 26's,
51.3 and 24.9 mW on average.

7. Run 28 at the tree stage
===========================

Run 28 built the tree with both fixes on the same placement. The 15 gates
of the RTL got 21 copies (run 26: 17), 36 gate instances in all, and the
last padding pass put one stage. The layout check on the
tree database, with placement parasitics, finds no clock net across a
macro (run 26: six). The table compares the two tree databases.

=================================  ==================  ==================
Figure, tree stage                 Run 26              Run 28
=================================  ==================  ==================
Setup at slow, flow constraints    -0.147 ns           +0.040 ns
Hold at fast                       +0.050 ns           +0.049 ns
clk skew at slow, fast (check)     0.604, --           0.746, 0.304 ns
clk insertion at slow (check)      --                  2.591 to 3.336 ns
Clock nets across a macro          6                   0
Earliest gated register mean       2.621 ns            2.728 ns
FFT-phase power, placement RC      --                  66.4 mW
=================================  ==================  ==================

The power comes from ``make power-phases`` on the tree database with
placement parasitics (``runs/28_power_phases_cts.txt``): 66.4 mW in the
FFT phase, 29.9 in the acquisition, 40.4 in the back end and 23.5 in the
pause, as run 26's ECO layout measured.

The latest registers are the pin registers of the band A west buffer
wrappers (3.34 ns), on the free clock, so the skew at slow lies 4 ps
under its limit at this stage. Run 23's routed skew was 0.614 ns. Run
28's global route ended with no overflow, and its repair left setup at
-0.271 ns with global-route parasitics (run 26: -0.442 ns, run 23:
-0.244 ns), which the ECO's repair on the extraction recovered in runs 23
and 26. On run 28's final database, before the ECO, the layout check
with the extraction finds no clock net across a macro, but a clk skew of
0.867 ns at slow (limit 0.75 ns; 0.312 ns at fast). The pin registers of
the band A buffer wrappers arrive at 3.36 to 3.41 ns against a mean of
2.92 ns, and one band A macro leads by 1.173 ns, which the ECO's delay
cells are made for. Section 8 gives its end.

8. Run 28's routed skew and run 29
==================================

Run 28 ended its ECO stage before the session stopped, in the sign-off
run. The layout check read on its ECO database with the ECO extraction
gives a clk skew of 0.862 ns at slow (2.543 to 3.405 ns) and 0.312 ns at
fast, all 12 macro leads in band (0.585 to 0.856 ns) and no clock net
across a macro among 1,750. Arrivals traced per register showed every
register of band A west 0.3 to 0.4 ns after the rest, gated or not: the
tap group 3.36 ns on average, the band A copies of the pairing and ROM
gates 3.30 ns, FFT butterfly 1's tree 3.29 ns, against about 2.9 ns
elsewhere. The clock gate report, written just before the macro clocks
are hung on the tree, had all of band A's groups within 0.1 ns of the
ungated mean of 2.824 ns. The macro clock report then showed three band A
macros fed from band A's tap net and one from the net in front of it.
The band A macros need the earliest feed in the band, which only the
upper stages near the middle of the band give, and each macro buffer
stood at its macro's pins up to 0.6 mm away. The four long wires on one
buf_8 net slowed the whole zone. Band B west's tap net and the stage
below it carried two more, and the south-west tap net the window
macro's.

Each macro clock now goes through a feed buffer (sg13g2_buf_8) placed
beside the driver of the chosen tree net, which drives the long wire to
the macro's own buffer (commit 1598869, DR-54). The same commit makes the
gate feeding estimate again only the nets that a move touches, and then
recompute the timer's delays, where it had estimated the whole block for
each candidate (1.4 s a move on run 28's tree database, 0.05 s for the
estimate of the moved nets, and the same arrivals to the picosecond in a
trial of three moves, DR-55).

Run 29 is run 27's build continued at commit 1598869 from the same
placement, with 8 threads for the tree stage and 6 threads after it. Its
tree stage took 28 minutes (run 26: 73), put the same 21 tap stages and
1 late gate stage as run 28, and every macro came within its band:

=================================  ==================  ==================
Figure, tree stage                 Run 28              Run 29
=================================  ==================  ==================
clk skew at slow (check)           0.746 ns            0.407 ns
clk insertion at slow (check)      2.591 to 3.336 ns   2.591 to 2.998 ns
clk skew at fast (check)           0.304 ns            0.168 ns
Macro leads at slow (tree report)  0.368 to 0.906 ns   0.612 to 0.729 ns
Clock nets across a macro          0                   0
Setup at slow, flow constraints    +0.040 ns           +0.040 ns
Hold at fast                       +0.049 ns           +0.049 ns
=================================  ==================  ==================

The lead figures are the tree stage's macro clock report, whose
register means are measured before the macro clocks are hung on the
tree; the skew, insertion and crossing figures are the layout check's on
the tree database with placement parasitics.

Run 29 went on through the ECO stage (``make eco``, then ``make
check-layout``). Its global route had no overflow, and the repair left
setup at -0.350 ns with global-route parasitics (run 28: -0.271 ns). On
the final database before the ECO the layout check with the extraction
reads a clk skew of 0.611 ns at slow (2.519 to 3.130 ns), every macro
lead within 0.616 to 0.798 ns, and no clock net across a macro among
1,760. On the ECO layout, ``make check-layout`` passes: clk skew 0.600 ns
at slow and 0.248 ns at fast, utilization 52.0%, hold buffers 241 cells,
0.45% of cell area. The flow's own report of the ECO layout reads setup
+0.035 ns at slow and hold +0.023 ns at fast with the flow constraints.
No sign-off run was made on run 29; the release run of the same commit
is run 30.

9. What failed or stays open
============================

- Run 26 is not a release: the layout check's skew and macro crossings,
  sign-off's clock-pin slew and one gate output's capacitance fail, all
  from the two trees that crossed a row.
- Runs 28 and 29 are trials from run 26's placement, not releases. The
  release run of the fixed flow is run 30 (record of run 30).
- The mutants check fails (25 of 30) with the locked testbench. The
  survivors are argued in the RTL freeze record, section 5.
- The register file's configuration bank (0.4 mW) and the buffer
  wrappers' pin registers stay on the free clock.
