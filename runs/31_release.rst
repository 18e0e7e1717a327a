===================================================================
Runs 30 and 31: release 1.3
===================================================================

Run 30 is one ``make signoff`` from an empty build folder on a fresh
clone at commit 1598869, with 8 threads on cores 0 to 7. Its sign-off
run failed one capacitance item by 0.2 fF (section 3). Commit 3e3b484
changes the ECO script alone. Run 31 is ``make signoff`` at commit
3e3b484, with 8 threads on cores 7 to 14, on a copy of run 30's build
folder made after run 30 ended. The content stamps of synthesis,
floorplan, placement, tree, global route, detailed route and final stage
were unchanged between the two commits, so run 31 reran the ECO stage,
the sign-off run and the own checks, and took every earlier stage from
run 30. Run 31 is therefore not itself a build from an empty folder. Its
stages up to the final extraction are run 30's, which were built from an
empty folder, and trial run 29 (6 threads after the tree stage) gave ECO timing and clock
reports equal to run 30's to the last digit, so the flow repeats
exactly at a fixed commit. ``make views pictures pin-nets``, ``make
power-tables``, ``make power-phases`` and ``make tree-report`` ran on
run 31's build at commit 3e3b484, and ``signoff run --record`` and
``signoff run --release`` read the same build from the project's
checkout at 3e3b484 (section 6). The pictures
show the routed layout and the cells of each unit after the ECO.

.. image:: 31_routed.png

.. image:: 31_units.png

1. Time by stage
================

The table gives the end of each stage, read from the times of the stage
files in the build folders, with the start of run 30's ``make signoff``
at 04:22:52 and of run 31's at 06:32:34.

=======================  ========  ========  ======
Stage                    Minutes   Ends at   Run
=======================  ========  ========  ======
Synthesis                1.2       04:24:03  30
Floorplan                0.3       04:24:23  30
Placement                8.1       04:32:29  30
Clock tree               33.0      05:05:31  30
Global route             8.7       05:14:15  30
Detailed route           22.0      05:36:13  30
Final and extraction     3.1       05:39:21  30
ECO, three rounds        22.8      06:02:08  30
Sign-off run             32.7      06:34:48  30
Own checks               6.5       06:41:16  30
ECO, three rounds        26.9      06:59:28  31
Sign-off run             32.2      07:31:39  31
Own checks               6.5       07:38:06  31
=======================  ========  ========  ======

Run 30's whole ``make signoff`` took 2 h 18 min (run 23: 2 h 13 min,
run 26: 3 h 14 min). The tree stage took 33 minutes against run 26's 73
(DR-55). Its stages up to the ECO ran beside trial run 29's global
route, routing and ECO on cores 8 to 13.

2. Clock tree and skew
======================

The tree stage of run 30 wrote the same macro clock and clock gate
reports as trial run 29's, byte for byte, on the same placement: 36 gate instances for the RTL's 15 gates, 21 delay
stages in front of the taps and one in front of a gate, every macro clock
through a feed buffer (DR-54), and no delay cell added by the ECO for a
macro lead. The table compares release 1.2's tree with release 1.3's,
from ``make tree-report`` on each ECO database with its typ extraction
(``runs/23_tree_report.txt``, ``runs/31_tree_report.txt``) and the
layout check with the extraction at slow and fast.

=================================  ====================  ====================
Figure                             Run 23 (release 1.2)  Run 31 (release 1.3)
=================================  ====================  ====================
Tree cells, all clocks             1,731 (8 gates)       2,160 (36 gates)
sg13g2_buf_16                      1,396                 0
buf_8, buf_4, buf_2 on clk         76, 12, 21            921, 741, 96
Clock-net capacitance, typ         74.8 pF               68.6 pF
clk insertion at slow (check)      2.545 to 3.159 ns     2.513 to 3.113 ns
clk skew at slow, fast (check)     0.614, 0.256 ns       0.599, 0.248 ns
Macro leads at slow (check)        0.656 to 0.880 ns     0.616 to 0.796 ns
Clock nets across a macro          none of 1,433         none of 1,760
Clock-pin slew at typ (sign-off)   86 ps                 121 ps
``clock_power_mw`` (sign-off)      33.5 mW               12.7 mW
=================================  ====================  ====================

3. ECO and sign-off of run 30
=============================

Run 30's ECO round 1 put 23 buffers at pins over their limits and 13 hold
buffers, and its design-rule repair then left a hold miss of -0.007 ns at
``u_mem_ch1b_odd.u_macro/B_DIN[4]``, which round 2 mended with one hold
buffer, as in runs 23 and 26 (record of runs 24 to 29, section 5). Its
sign-off run passed 26 checks, left mutants open on ``signoff/pending``
(section 6), and failed the record check, whose file held release 1.2's
figures, and electrical, with one pin over in each mode at slow:
``u_input.in_wr_point[6]$_DFF_P_/Q`` at 300.2 fF against its limit of
300 fF. That net runs from the input unit under buffer row 4 to a gate
in band B, around the row, over about 1 mm of wire for 200 um between
its pins. The ECO's rounds read it under the limit with the flow's
extraction, so none treated it; on the last extraction its whole net
capacitance is 300.2 fF. Commit 3e3b484 makes every round treat a cell output above 97% of its
slow Liberty limit like a pin over it (report ``eco_near_limits.rpt``).

4. ECO and sign-off of run 31
=============================

Run 31's round 1 found 25 pins over their slew or capacitance limits, 17
macro outputs above 90% of a limit and two cell outputs above 97%
(``u_input.in_wr_point[7]`` at 297.1 fF and ``u_pairing.pair_x1a[3]`` at
299.5 fF), and put 25 buffers at them. It mended 13 hold endpoints, and
its design-rule repair, with 306 antenna diodes held out, changed 157
cells in all. Round 2 read ``u_input.in_wr_point[6]`` at 303.5 fF and
two slews over, put 3 buffers and one hold buffer (the miss of -0.007
ns at ``u_mem_ch1b_odd.u_macro/B_DIN[4]`` that round 1's design-rule
repair had made) and rerouted 53 nets. Round 3 found nothing and
stopped. No macro lead needed a delay cell.

The sign-off run of run 31's ``make signoff`` (signoff 1.6d) passed 27
checks, failed the record check, whose file still held release 1.2's
figures (section 6), and left mutants open. The table gives its main
figures.

==================================  =========================================
Check                               Run 31
==================================  =========================================
Setup, slow                         +0.045 ns (func, mbist, capture),
                                    +0.629 ns (shift)
Hold                                +0.027 ns (fast, every mode),
                                    +0.091 ns (slow)
Slew, slow                          0 pins over, worst 0.4725 of 0.5952 ns
                                    (``u_mem_peaks_b.u_macro/A_BIST_ADDR[1]``)
Capacitance, slow                   0 pins over, worst 55.6 of 64 fF
                                    (``u_mem_ch0b_even.u_macro/A_DOUT[26]``)
Fanout                              0 pins over, worst 7 of 8
Clock-pin slew, typ                 121 ps of 150 ps
Port skew, clk at slow              0.235 ns of 0.5 ns
DRC, LVS, antennas                  0 markers of 862 rules, pass, 0 nets
IR drop                             VDD 0.315%, VSS 0.305% of 1.6%
Power, FFT phase at typ             66.9 mW (goal 75 mW)
rtl, equiv                          pass (6,627 and 6,478 registers)
Bench, gate simulation              15 of 15 items, 20 of 20
Coverage, lines and branches        99.49%, 98.47%
Mutants, all and control            25 of 30, 20 of 20
==================================  =========================================

The worst setup path runs inside the CORDIC
(``u_cordic.rot_step[0]`` to ``u_cordic.rot_y[22]``), at +0.045 ns
against release 1.2's +0.032 ns (inside the CORDIC's multiplier). The worst hold, +0.0274 ns at fast, is 0.6 ps under
release 1.2's +0.028 ns, on ``u_mem_ch1a_even.wr_data_q[22]`` to its
macro input ``B_DIN[22]``: a macro input whose pin register the ECO's hold
repair brings to its margin of 0.02 ns with the flow's extraction, which
sign-off reads 4 ps better. ``runs/31_excerpts.txt`` gives the worst
paths, the electrical and DRC items and the global route's congestion
table.

5. Power
========

The sign-off's power check reads 66.9 mW in the FFT phase of the
workload at typ, against 99.8 mW in release 1.2 and the goal of 75 mW.
The tables of ``runs/23_power_tables.txt`` and
``runs/31_power_tables.txt`` give the groups, units and cell types.

=========================  ==========  ==========
Figure (mW)                Run 23      Run 31
=========================  ==========  ==========
``power_mw``               99.8        66.9
Sequential                 36.0        24.2
Clock network              33.5        12.7
Macros                     17.6        17.6
Combinational              12.7        12.5
Leakage                    0.01        0.01
=========================  ==========  ==========

``make power-phases`` on run 31's ECO layout with its typ extraction
(``runs/31_power_phases.txt``) gives each phase of the workload:

==========================  ========  ==========  ==========
Phase                       Length    Run 23      Run 31
==========================  ========  ==========  ==========
Acquisition                 30.75 us  57.1 mW     30.7 mW
FFT                         34.56 us  99.5 mW     66.7 mW
Back end, to the last       20.99 us  54.7 mW     39.9 mW
target
Pause                       0.83 us   49.5 mW     23.3 mW
==========================  ========  ==========  ==========

At the specification's timing one measurement takes 57.7 uJ on run 23's
layout and 28.3 uJ on run 31's (25.1 mW on average). The script's FFT
window reads 66.7 mW, 0.36% under the sign-off's figure.

6. Own checks, views and what stays open
========================================

Every own check of run 31's ``make signoff`` passed: floorplan (40
items on the placed database), reset (12 items), MBIST through the TAP on
the ECO netlist (14), scan (27, with 6,456 flops in eight chains of 807),
layout and ``rtl-synthesis``. The layout check read a ``clk`` skew of
0.599 ns at slow and 0.248 ns at fast against 0.75 ns (run 23: 0.614 and
0.256), macro clock leads of 0.616 to 0.796 ns at slow on all 12 macros,
no clock net across a macro among 1,760, hold buffers at 0.45% of cell
area (241 cells) and a utilization of 52.0%.
``runs/31_test_results.txt`` gives the MBIST and scan lines. Run 30's own
checks had passed as well, with the same skew to 1 ps.

``make views`` wrote the views from run 31's ECO database and the
read-back passed (``runs/31_views.txt``). The hand-off SDC files came
within 2.8 ps of the signed-off constraints at every port, in every mode
and corner, and the margined Liberty models were at most 0.1 ps more
optimistic than the flat timing at any port (``smp_data[12]`` hold at
fast) and up to 95.0 ps more pessimistic (``tdo`` setup at slow,
``runs/31_model_vs_flat.txt``).

``signoff run --record``, limited to the checks that give the recorded
figures, renewed ``runs/signoff.csv`` from run 31's build: power, cell
area and excepted endpoints had moved (66.9 mW against 99.8, 870,732
against 896,081 um2, and 3,654 against 3,586 excepted endpoints). ``signoff run --release`` then read the
whole build again against the renewed file and ended ``SIGNOFF FAIL``:
29 checks passed, lock and record among them, and mutants failed, since
a release run counts its pending row as a failure; frozen, rebuilt,
levels and faults were not applicable (``runs/31_signoff_release.txt``).
signoff refuses ``--record`` and ``--release`` in one run. Both ran from
the project's checkout at commit 3e3b484, with the build folder pointing
at run 31's; the release run read the ``runs/signoff.csv`` that the
record run had written, and the checkout's other uncommitted edits were
to the documentation, so no flow input differed from 3e3b484.

The items below stay open.

- Mutants: the locked testbench catches 25 of the 30 mutants drawn from
  the clock-gated RTL (bar 26). The five survivors are argued in the RTL
  freeze record, section 5, and the check stands on
  ``signoff/pending``. A test that observes the clock gates is the first
  item of the testbench's next change.
- Run 31 reran the ECO onward on a copy of run 30's build (see the
  introduction); no single ``make signoff`` from an empty folder at commit
  3e3b484 was made.
- Hold at fast is +0.0274 ns, 0.6 ps under release 1.2's figure.
- The register file's configuration bank (0.4 mW) and the buffer
  wrappers' pin registers stay on the free clock, and five units keep
  duplicated enable and hold blocks (left so as not to change the RTL
  and its mutant draw after trial run 26).
