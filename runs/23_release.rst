===================================================================
Run 23: release 1.2 from an empty build folder
===================================================================

Run 23 is one ``make signoff`` from an empty build folder on a fresh
clone at commit 4da67d9, with 8 threads on cores 7 to 14. Its first five
minutes (synthesis, floorplan and the start of global placement) shared
those cores with a run of an earlier commit that was then stopped.
That run wrote its output to the same log file name as run 23 until it
was stopped, so the first part of run 23's make log interleaves its
lines. It had begun in a build folder that was deleted before run 23
started, and run 23 cleaned each stage's results before building it.
``make views pictures pin-nets`` ran on the same build at the same
commit. The sign-off runs with ``--record`` and ``--release`` were made
afterwards from commit 64d5501, which changes no flow input after
4da67d9. The pictures show the routed layout and the cells of each unit
after the ECO.

.. image:: 23_routed.png

.. image:: 23_units.png

1. Time by stage
================

The table gives the end of each stage, read from the times of the stage
files in the build folder, with the start of ``make signoff`` at 15:56:36.

=======================  ========  ========
Stage                    Minutes   Ends at
=======================  ========  ========
Synthesis                1.8       15:58:23
Floorplan                0.4       15:58:44
Placement                13.3      16:12:05
Clock tree               21.5      16:33:34
Global route             8.8       16:42:21
Detailed route           21.0      17:03:17
Final and extraction     3.5       17:06:45
ECO, three rounds        23.5     17:30:13
Sign-off run             33.2      18:03:27
Own checks               6.6     18:10:00
=======================  ========  ========

The whole ``make signoff`` took 2 h 13 min. The sign-off run's DRC, which
runs beside its other checks, ended 32.5 minutes into its 33, and ``make
views pictures pin-nets`` took a further 16.5 minutes on 6 threads. The clock tree stage split two stages
of CFAR B's south-east gate tree into copies for the fanout limit
(``FLW-0958``), as run 22 had called for.

2. Registers kept apart
=======================

Synthesis keeps every RTL register as its own flop. The table compares
the synthesis of run 21, whose netlist merged 130 registers, with that of
run 23, and the pin register report of each final layout (``make
pin-nets``). An input counts as foreign when the register that drives it,
through buffers, belongs to another memory wrapper.

=================================================  ==============  ==============
Figure                                             Run 21          Run 23
=================================================  ==============  ==============
Flops at synthesis                                 6,321           6,460
Mapped cells at synthesis                          48,980          49,325
Cell area at synthesis, um2                        1,647,072       1,655,746
Macro inputs from the own wrapper's registers      480             539
Macro inputs from another wrapper's registers      80              0
Pins over a limit before the ECO                   74              20
Of them on pin register nets                       2               1
Macro outputs above 90% of a limit before the ECO  11 (1)          15
Pin buffers put in by the ECO                      32              26
Design-rule buffers put in by the ECO              125             105
=================================================  ==============  ==============

(1) Counted by a trial ECO round on run 21's final layout with the same
script, which was not kept.

The mean and longest distance from a pin register to its macro pin are
given per macro in the report. The longest own pin register net runs 1,155 um
(``u_mem_ch1a_even``), against 1,419 um in run 21 (``u_mem_ch0a_even``).
No macro input is driven from another wrapper's register any more.

signoff's rtl check passed on the final netlist, so the ``tool:`` row
that release 1.1 had on ``signoff/pending`` is gone, and ``make
rtl-synthesis`` is no longer a stand-in.

3. ECO
======

Round 1 found 20 pins over their slew or capacitance limits and 15 macro
outputs above 90% of a limit, up to 69.11 fF at
``u_mem_window.u_macro/A_DOUT[1]``, and put 23 buffers on their nets. It
delayed the clocks of the four band A macros whose leads were over
0.95 ns (0.964, 0.969, 1.027 and 1.074 ns, to 0.825, 0.829, 0.888 and
0.823 ns). The design-rule repair ran with 216 antenna diodes held off
their nets, resized 25 cells and put in 105 buffers, and the router took
up 1,747 nets. Round 2 read the extraction of that layout. It found no
pin over a limit, 3 macro outputs above 90% that round 1's routes had
made, and a hold miss of -0.068 ns at ``u_mem_ch0b_odd.u_macro/B_DIN[28]``,
the same pin as in run 22. It put 3 buffers and 2 hold buffers in and
rerouted 49 nets. Round 3 found nothing and stopped. On the ECO layout
the highest macro output load at slow is 57.09 fF
(``u_mem_targets.u_macro/A_DOUT[29]``, 89.2% of 64 fF), and no macro
output slew comes near its 1.0 ns limit.

The flow's own report of the ECO layout (``eco_timing.rpt``) reads
+0.032 ns setup and +0.028 ns hold with the flow constraints. The
scan-mode bit from ``tck`` into ``clk`` registers meets its 7.5 ns budget
by +0.764 ns, where run 21 read -0.644 ns, and its slowest stage is a
placement-stage buf_1 at 1.52 ns of slew, within the loads' Liberty limit
of 2.51 ns. The ECO's repair no longer split that net.

4. Sign-off
===========

The sign-off run of ``make signoff`` (signoff 1.6d) passed every check
but one and ended ``SIGNOFF FAIL``: the record check found 3,586 excepted
endpoints against 3,463 in ``runs/signoff.csv``, which still held run
21's figures. The new registers add those endpoints, so the file was
renewed by ``signoff run --record`` on this build (section 7). The table
gives the main figures of the sign-off run.

==================================  =========================================
Check                               Run 23
==================================  =========================================
Setup, slow                         +0.032 ns (func, mbist, capture),
                                    +0.991 ns (shift)
Hold                                +0.028 ns (slow, shift), +0.033 ns (fast)
Slew, slow                          0 pins over, worst 0.514 of 0.5952 ns
                                    (``u_mem_ch1a_odd.u_macro/B_DIN[4]``)
Capacitance, slow                   0 pins over, worst 57.09 of 64 fF
                                    (``u_mem_targets.u_macro/A_DOUT[29]``)
Fanout                              0 pins over, worst 8 of 8
Clock-pin slew, typ                 86 ps of 150 ps
Port skew, clk at slow              0.212 ns of 0.5 ns
DRC, LVS, antennas                  0 markers of 862 rules, pass, 0 nets
IR drop                             VDD 0.596%, VSS 0.428% of 1.6%
Power, workload at typ              99.8 mW
rtl, equiv                          pass (6,597 and 6,448 registers)
Bench, gate simulation              10 of 10, 20 of 20
Coverage, lines and branches        99.47%, 98.41%
Mutants, all and control            28 of 30, 20 of 20
==================================  =========================================

The worst setup path runs inside the CORDIC's multiplier
(``u_cordic.mul_left[2]`` to ``u_cordic.partial[23]``), 0.11 ns closer to
the limit than run 21's worst path. ``runs/23_excerpts.txt`` gives it with
the worst hold path, the electrical items, the DRC items and the global
route's congestion table.

5. Own checks
=============

Every own check of ``make signoff`` passed: floorplan, reset (12
items), MBIST through the TAP on the ECO netlist (14), scan (27, with
6,426 flops in eight chains of 803 and 804), layout and
``rtl-synthesis``. The layout check read a ``clk`` skew of 0.614 ns at
slow and 0.256 ns at fast against 0.75 ns, macro clock leads of 0.656 to
0.880 ns at slow on all 12 macros, no clock net across a macro among
1,433, hold buffers at 0.21% of cell area and a utilization of 52.7%.
The ``clk`` skew at slow is 0.085 ns higher than run 21's.
``runs/23_test_results.txt`` gives the MBIST and scan lines.

6. Views
========

``make views`` wrote the views from the ECO database and the read-back
passed. The hand-off SDC files came within 1.4 ps of the signed-off
constraints at every port, in every mode and corner. The margined
Liberty models were at most 0.0 ps more optimistic than the flat timing
at any port, and up to 74.0 ps more pessimistic (``tdo`` setup at slow).
Before the margins the slow model was 2.7 ns optimistic on ``rst_n``
(run 21's development figures). ``runs/23_views.txt`` gives the
read-back report and ``runs/23_model_vs_flat.txt`` the table per port,
setup and hold at each corner. ``make views-check-selftest`` failed both
comparisons on altered views of run 23 (an SDC without the reference
register of the ``tgt_ready`` budgets, and a slow model with that port's
setup arc 50 ps optimistic), as it must.

7. What failed or stays open
============================

The sign-off run inside ``make signoff`` ended ``SIGNOFF FAIL`` on the
record check alone, because ``runs/signoff.csv`` held run 21's figures.
``signoff run --record`` then renewed the file on this build, limited by
``--only`` to the checks that give its figures, and ``signoff run
--release`` read the whole build again against the renewed file
(``SIGNOFF PASS``, 30 checks passed, frozen, rebuilt, levels and
faults not applicable, lock and record among the passed). signoff refuses ``--record`` and ``--release`` in one run.
Both ran from commit 64d5501, which changes no flow input after 4da67d9.

The weaknesses below stay open.

- Setup margin at slow is +0.032 ns, against +0.145 ns in run 21, on a
  path inside the CORDIC's multiplier. The trial run 22 had +0.083 ns.
- The ``clk`` skew at slow is 0.614 ns of the 0.75 ns limit.
- In runs 22 and 23 round 1's design-rule repair left a hold miss at
  ``u_mem_ch0b_odd.u_macro/B_DIN[28]`` that round 2 mended. Its cause in
  round 1 was not traced.
- The scan-mode net keeps a placement-stage buf_1 stage with 1.52 ns of
  slew, inside the Liberty limit but slow.
- The Liberty margins are constant shifts per port, measured under the
  function constraints with their drivers and loads, and only the
  function mode is compared for the models. The ``rst_n`` arc is written
  as a setup check against ``clk``, not as a bound.
- The SDC generator resolves only the ``set NAME [at_mean_arrival ...]``
  form with later uses of the variable, and stops on any other use.
- The ``tap`` run's scan enable step compares the two detectors only,
  not the values that the open gates take, places the step by a bench
  constant taken from the design, and on a netlist resets the block
  without comparing the lists.
- Mutants 12 and 24 survive with their written arguments
  (``runs/rtl_freeze.rst``, section 4).
- The first five minutes of run 23 shared its cores with a stopped run,
  so its synthesis, floorplan and placement times are a little long.
