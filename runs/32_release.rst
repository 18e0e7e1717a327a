===================================================================
Run 32: release 1.4
===================================================================

Run 32 is ``make eco`` from an empty build folder at commit 7cff3d1, with
8 threads on cores 0 to 7, followed by ``make signoff`` at commit f52d6dc
on the same build. The content stamps of every
stage were unchanged between the two commits, so ``make signoff`` ran the
sign-off run and the own checks only. ``make views pictures pin-nets``,
``make tree-report``, ``make power-tables`` and ``make power-phases`` ran
on run 32's build on cores 8 to 14. The pictures show the routed layout
and the cells of each unit after the ECO.

.. image:: 32_routed.png

.. image:: 32_units.png

A first start at commit da6b4b2 was stopped after placement: the TAP's new
falling-edge registers took ``trst_n`` directly, and its release missed
recovery at the falling edge by 1.24 ns at slow in the placement report
(``trst_n`` arrives up to 25 ns after the rising edge, the time of the
falling edge). Commit 7cff3d1 releases them through a rising-edge stage
(``tap_reset_n``), kept out of scan, and run 32 started again from an
empty folder.

1. Time by stage
================

The table gives the end of each stage, read from the times of the stage
files, with the start of ``make eco`` at 15:29:57 and of ``make signoff``
at 18:18:57. Trial runs of the bench, gate simulation and mutants, and
later the views, ran on the other cores meanwhile.

=======================  ========  ========
Stage                    Minutes   Ends at
=======================  ========  ========
Synthesis                2.1       15:32:01
Floorplan                0.7       15:32:41
Placement                11.9      15:44:35
Clock tree               48.9      16:33:28
Global route             11.2      16:44:40
Detailed route           51.4      17:36:05
Final and extraction     4.3       17:40:23
ECO, three rounds        37.6      18:17:57
Sign-off run             66.0      19:25
Own checks               10.5      19:35:39
=======================  ========  ========

The detailed route's first pass took 22 minutes (run 30: 22 in all), and
three antenna repair rounds followed, with 140, 16 and 1 violations. The
sign-off DRC took 65 minutes.

2. TAP, reset and scan enable
=============================

The TAP now acts on the falling ``tck`` edge in Update-IR, Update-DR and
Test-Logic-Reset (DR-56), gates ``tdo`` with a state bit that ``trst_n``
resets (DR-57), and the shift mode times ``scan_en`` (DR-58). The new
tests of the bench fail on release 1.3's TAP (``rtl/rsp_tap.sv`` at
50f09c8 in a scratch copy, ``signoff run --only design,bench``) with the
lines below, and every run passes on the current RTL.

::

    ERROR 2422.3 ns [mbist/-] CTRL 00000001 after a request set at the falling edge in Update-DR
    ERROR 8322.3 ns [mbist/-] window read refused after Test-Logic-Reset by tms, tck parked
    ERROR 64773.6 ns [tap/-] scan_out a5 after Test-Logic-Reset by tms, tck parked
    ERROR 66023.7 ns [tap/-] tdo 1 with trst_n low and tck stopped
    ERROR 66023.7 ns [tap/-] tdo 1 after trst_n with tck stopped

The four-state reset check holds ``tck`` low until 300 ns and passes
``tdo_idle`` (0 from 0.5 ns after ``trst_n`` falls). On a copy of the RTL
with ``tdo`` taken from its flop alone it fails (not 0 at 1.5 ns).

With ``scan_en`` free, run 32's final layout missed setup in shift by
3.89 ns at slow on one path, ``scan_en`` to the SCE pin of the
falling-edge ``tdo`` flop, which the 18 ns input delay leaves 2 ns. The
scan protocol now stops all three clocks for the cycles in which
``scan_en`` rises to enter shift and falls for capture, and keeps ``tck``
stopped through the capture cycle, so that flop takes a new ``scan_en``
one cycle later. The shift mode's second SDC gives that path two cycles,
and the scan simulation asserts that ``tck`` never falls within 40 ns of
a ``scan_en`` change. The first version of the simulation raised
``scan_en`` with ``tck`` running on entering shift, which that assertion
caught on run 32's placed netlist.

The sign-off run then failed crossings: in shift the scan flops' data
inputs are live, and ``rst_n`` and ``presetn``, which scan mode passes
around their synchronizers, reached 873 of them as unlisted crossings. A
shift-mode entry of scheme ``other`` lists them, since the scan protocol
holds both high, and ``signoff run --only crossings`` on the same build
passes 18 of 18.

3. ECO and sign-off
===================

ECO round 1 found 18 pins over their slew or capacitance limits, 27 macro
outputs above 90% of a limit or cell outputs above 97% (9 of them cell
outputs), and a worst hold of +0.007 ns. It put 29 buffers at them,
changed 159 cells and rerouted 1,810 nets. Round 2 found one macro output
above 90% and a hold miss of -0.049 ns that round 1's repair had made,
changed 4 cells and rerouted 46 nets. Round 3 found nothing and stopped.

The sign-off run of ``make signoff`` (signoff 1.6d) passed 27 checks,
failed crossings (section 2) and record, whose file held release 1.3's
figures, and left mutants open. The table gives its main figures.

==================================  =========================================
Check                               Run 32
==================================  =========================================
Setup, slow                         +0.162 ns (func, mbist, capture),
                                    +0.950 ns (shift)
Hold                                +0.030 ns (fast, every mode),
                                    +0.082 ns (slow)
``scan_en`` in shift                +2.313 ns at slow, +3.217 ns at fast
                                    (to ``scan_out``), at least +15.9 ns
                                    to the pclk flops at slow
Slew, slow                          0 pins over, worst 0.522 of 0.5952 ns
                                    (``u_mem_ch1b_even.u_macro/B_DIN[19]``)
Capacitance, slow                   0 pins over, worst 55.6 of 64 fF
                                    (``u_mem_ch0b_even.u_macro/A_DOUT[26]``)
Fanout                              0 pins over, worst 7 of 8
Clock-pin slew, typ                 124 ps of 150 ps
Port skew, clk at slow              0.159 ns of 0.5 ns (func)
DRC, LVS, antennas                  0 markers of 862 rules, pass, 0 nets
IR drop                             VDD 0.314%, VSS 0.313% of 1.6%
Power, FFT phase at typ             66.6 mW (goal 75 mW)
rtl, equiv                          pass (6,631 and 6,467 registers)
Bench, gate simulation              15 of 15 items, 20 of 20
Coverage, lines and branches        99.49%, 98.48%
Mutants, all and control            25 of 30, 20 of 20
==================================  =========================================

The worst setup path runs from ``u_solver.held`` to
``u_cordic.rot_x[20]`` at +0.162 ns (run 31: +0.045 ns inside the
CORDIC). The worst shift setup, +0.950 ns, is ``scan_in[0]`` to the
falling-edge ``tdo`` flop. The worst hold, +0.0296 ns at fast, is
``u_mem_ch1b_odd.wr_data_q[31]`` to its macro input, against release
1.3's +0.0274 ns. ``runs/32_excerpts.txt`` gives the worst paths, the
electrical and DRC items and the global route's congestion table.

``signoff run --record``, limited to the checks that give the recorded
figures, renewed ``runs/signoff.csv`` from run 32's build, from the
project's checkout at commit d99c791. ``signoff run --release`` was not
run on this build, whose DRC alone took 65 minutes in the sign-off run.
With the mutants row pending, a release run counts it as a failure.

4. Tree and power
=================

The tree stage copied the RTL's 15 gates into 34 instances and put 21
delay stages in front of the taps. ``make tree-report`` on the ECO
database with its typ extraction (``runs/31_tree_report.txt``,
``runs/32_tree_report.txt``) and the sign-off's power check give:

=================================  ====================  ====================
Figure                             Run 31 (release 1.3)  Run 32 (release 1.4)
=================================  ====================  ====================
Tree cells, all clocks             2,160 (36 gates)      2,148 (34 gates)
Clock-net capacitance, typ         68.6 pF               67.5 pF
``power_mw``                       66.9                  66.6
Sequential, clock, macros,         24.2, 12.7, 17.6,     24.0, 12.4, 17.6,
combinational (mW)                 12.5                  12.6
=================================  ====================  ====================

``make power-phases`` on run 32's ECO layout with its typ extraction
(``runs/32_power_phases.txt``) gives each phase of the workload:

==========================  ========  ==========  ==========
Phase                       Length    Run 31      Run 32
==========================  ========  ==========  ==========
Acquisition                 30.75 us  30.7 mW     30.7 mW
FFT                         34.56 us  66.7 mW     66.4 mW
Back end, to the last       20.99 us  39.9 mW     39.7 mW
target
Pause                       0.83 us   23.3 mW     23.1 mW
==========================  ========  ==========  ==========

At the specification's timing one measurement takes 28.0 uJ on run 32's
layout (25.0 mW on average; run 31: 28.3 uJ). The script's FFT window
reads 66.4 mW, 0.35% under the sign-off's 66.6 mW.

5. Own checks and views
=======================

Every own check of run 32's ``make signoff`` passed: floorplan (on the
placed database, utilization 50.4% in its band of 45 to 55%), reset (14
items, ``tdo_idle`` among them), MBIST through the TAP on the ECO netlist
(14), scan (28, with 6,456 flops in eight chains of 807, chain 0 returning
the pattern after 806 shifts, and the scan enable protocol), layout and
``rtl-synthesis``. The layout check read a ``clk`` skew of 0.542 ns at
slow and 0.218 ns at fast against 0.75 ns (run 31: 0.599 and 0.248),
macro clock leads of 0.611 to 0.819 ns at slow on all 12 macros, no clock
net across a macro among 1,747, hold buffers at 0.43% of cell area (232
cells) and a utilization of 52.0%. ``runs/32_test_results.txt`` gives the
MBIST and scan lines.

``make views`` wrote the views from run 32's ECO database and the
read-back passed (``runs/32_views.txt``) after one change to the view
writer: its first read-back failed every mode by 25 ns at ``tdo`` setup,
because the hand-off SDCs carried the tdo gate's false path with the
pattern ``u_tap.state_q?2?*``, whose ``?`` matches a bus bracket in
OpenROAD and not in plain sta. ``sdc_view.tcl`` now writes such a pattern
as the names it matches. The hand-off SDC files came within 0.7 ps of the
signed-off constraints at every port, in every mode and corner, and the
margined Liberty models were at most 0.1 ps more optimistic than the flat
timing at any port. Their ``tdo`` setup arc is 25.3 ns pessimistic at
slow (``runs/32_model_vs_flat.txt``): a Liberty arc cannot carry the
constraints' setup exception from the TAP state bit that gates ``tdo``,
so the model shows ``tdo`` setup at -2.52 ns at slow where the flat
timing has +22.79 ns.

6. What stays open
==================

- Mutants: the testbench catches 25 of the 30 mutants drawn from the RTL
  (bar 26), with the same five survivors as release 1.3, argued in the RTL
  freeze record, section 5. The new TAP tests did not change the draw.
- ``signoff run --release`` was not run on run 32's build (section 3).
- The Liberty models' ``tdo`` setup arc reads -2.52 ns at slow; a chip
  timing the block with the models must drop the setup check from the
  rising ``tck`` edge to ``tdo``, as the block's constraints do.
- The scan enable of the falling-edge ``tdo`` flop is timed over two
  cycles, which holds only under the scan protocol's stopped clocks.
- The register file's configuration bank (0.4 mW) and the buffer
  wrappers' pin registers stay on the free clock, and five units keep
  duplicated enable and hold blocks.
