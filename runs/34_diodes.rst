===================================================================
Run 34: antenna diodes beside every SRAM input
===================================================================

Run 34 is ``make cts`` from an empty build folder (synthesis and floorplan
at the content of commit bd01d3b, placement onward at bd01d3b), ``make
eco`` on the same build at commit 75eb289 and ``make signoff`` at
75eb289, with 8 threads on cores 0 to 7. A first ECO and sign-off run at
bd01d3b failed electrical (section 3) and was stopped during the own
checks; 75eb289 changes only ``flow/scripts/eco.tcl``, so the second
``make eco`` reran the ECO stage alone. ``make views pictures pin-nets``
ran on cores 8 to 14 beside the sign-off run. The later commits change
the documents and this record.

.. image:: 34_routed.png

.. image:: 34_units.png

1. Cause
========

The layout of commit 7c206fe, rebuilt from an empty build folder with
``make eco`` (7 threads on cores 8 to 14), is the layout from before the
change. ``flow/scripts/macro_diodes.tcl`` put each SRAM input's diode
11 um outside the macro edge at the pin, after the global route's repairs,
and left ``detailed_placement`` to legalize it. Where the rows beside the
pins were taken, legalization carried the diode tens of um away. Under
peak list B, whose keep-out met the target list's in the 20 um gap
between them, no row lay beside the target list's north pins at all.
Nothing measured the distance.

2. Fix
======

- ``flow/scripts/macro_diodes.tcl`` finds the free cell site nearest to
  each pin from the rows, the placed cells and the placement blockages,
  and places the diode there, legal and FIRM. Distances run from the
  centre of the pin to the centre of the diode's pin, Manhattan; a pin
  with a diode on its net within 20 um gets none, and the limit is 25 um.
- ``flow/scripts/pre_place.tcl`` places the SRAM inputs' diodes before
  global placement, while the rows beside the pins are free: 3,344 diodes
  for the 3,388 inputs, since 44 inputs have the diode of another SRAM
  pin of their net within 20 um. Each carries its pin's name as the
  property ``rsp_pin``.
- After the global route's repairs and in each ECO round, a diode that a
  repair buffer split from its pin goes back onto the pin's net (493 at
  the global route, 5 in ECO round 1), and the gates behind SRAM outputs
  get their diodes on the free site nearest to them (465 at the global
  route, 18 and 2 in ECO rounds 1 and 2).
- ``flow/scripts/macro_place.tcl`` stands peak list B 10.9 um higher, at
  y = 206.56 um, so that two full cell rows lie between its keep-out and
  the target list's.
- ``tests/layout/check_layout.tcl`` fails on an SRAM input or an
  SRAM-driven gate whose nearest diode is farther than 25 um, or that has
  none, and lists each such pin.

The global route of run 34 had no overflow on any layer (run 33: none).
The detailed route's first pass left one OpenROAD antenna violation, and
one repair round cleared it.

3. Tie cells
============

The first ECO and sign-off run at bd01d3b failed electrical: four SRAM
input pins of peak list B over the slew limit at slow (worst
``A_DIN[55]``, 0.690 ns against 0.595) and 13 at fast. Their nets come
from tie cells, which placement had legalized up to 326 um south of the
pins, where the diodes beside the pins had taken the nearest sites; the
ECO's pin buffering and the resizer leave tie nets alone. Round 1 of the
ECO now moves each tie cell that lies more than 50 um from a load to the
free site nearest its loads' centre. In run 34 it moved 29 tie cells of
peak list B from 66 to 326 um to 12.6 to 17.2 um from their pins
(``eco_ties.rpt``), and the second sign-off run passed electrical.

4. Diode distances
==================

``make check-layout`` on the two ECO layouts (the histogram counts the
3,388 SRAM inputs and the 464 gates behind SRAM outputs together):

===================  =================  ============
Nearest diode        Layout of 7c206fe  Run 34
===================  =================  ============
0 to 10 um           414                451
10 to 20 um          2,400              3,399
20 to 25 um          586                2
25 to 40 um          420                0
40 to 80 um          21                 0
over 80 um           11                 0
no diode             0                  0
Check                FAIL (452 pins)    PASS
===================  =================  ============

On the layout of 7c206fe the check fails with the target list's inputs
under peak list B at the head of its list, as in:

::

    FAIL macro_diodes: 3388 SRAM inputs and 464 gates behind SRAM outputs, 452 with their nearest diode beyond 25 um
    INFO macro_diodes: beyond: u_mem_targets.u_macro/A_BIST_DIN[62]             90.6 um
    INFO macro_diodes: beyond: u_mem_targets.u_macro/A_BM[61]                   90.3 um
    INFO macro_diodes: beyond: u_mem_peaks_b.u_macro/A_ADDR[3]                  41.3 um

Of its SRAM inputs, 32 have no diode within 40 um. On run 34 the SRAM
inputs' diodes stand 11.0 um (``u_mem_peaks_b.u_macro/A_BM[13]``) to
20.8 um (``u_mem_targets.u_macro/A_BIST_WEN``) from their pins, the 22
target list inputs under peak list B 16.3 um at most, and the gates'
within 20 um. The layout holds 4,128 diodes: 3,829 placed by
``macro_diodes.tcl``, all FIRM, and 299 from the router's antenna repair.

``make check-layout-selftest`` on run 34's ECO layout reported every
expected failure, among them ``FAIL macro_diodes`` with the window
macro's ``A_ADDR[0]`` without a diode and the target list's ``A_DIN[0]``
with its diodes moved 200 um away.

5. Sign-off
===========

The sign-off run of ``make signoff`` at 75eb289 passed 28 checks, left
mutants open and failed record, whose file held run 33's excepted
endpoint count (3,652 against 3,658). ``signoff run --record``, limited to the checks that give the recorded
figures (bench, size, routing, slack, power, exceptions, constrained, then
placement), then renewed ``runs/signoff.csv`` from run 34's build. The antenna check
passed with a note that nothing fails under its pending row, which stays
because that check still runs ``check_antennas`` on the routed wires and
sees each SRAM only through its LEF. The table gives the main figures
against run 33.

==================================  ====================  ====================
Check                               Run 33                Run 34
==================================  ====================  ====================
Setup, slow, func                   +0.170 ns             +0.147 ns
Setup, slow, shift                  +0.949 ns             +1.073 ns
Hold, fast                          +0.029 ns             +0.033 ns
Worst slew, slow                    0.584 of 0.5952 ns    0.592 of 0.5952 ns
Clock-pin slew, typ                 124 ps                103 ps
DRC, LVS                            0 markers, pass       0 markers, pass
Antenna (sign-off)                  0 nets                0 nets
Strict antenna deck (own)           0 failing, 1 net      0 failing, 2 markers
                                    standing at 203.6     standing at 201.1
IR drop, VDD                        0.314%                0.322%
Power, FFT phase at typ             66.7 mW               66.8 mW
Cell area                           893,260 um2           889,720 um2
Bench, gate simulation              16 of 16, 22 of 22    16 of 16, 22 of 22
Mutants                             25 of 30              25 of 30
==================================  ====================  ====================

The own checks of ``make signoff`` passed: floorplan (50.9% placed, peak
list B from y = 206.56 to 991.04 um), reset, MBIST and scan on the ECO
netlist, layout (``clk`` skew 0.463 ns at slow and 0.182 ns at fast, macro
clock leads 0.605 to 0.784 ns, hold buffers 0.39%, utilization 52.5%, SRAM
pin diodes as in section 4), rtl-synthesis and the antenna check: no
failing marker, in 632 s on 8 threads, with two markers standing at a
cumulative ratio of 201.1 from Metal4 up (limit 200, allowance 220) beside
the inputs of one pairing gate, ``_49335_``, at x = 1460 to 1462 um and
y = 915 to 918 um. ``make views`` wrote the views from run 34's ECO
database and the read-back passed: SDC port paths within 1.8 ps, models
at most 0.1 ps optimistic (``runs/34_views.txt``). The worst paths,
electrical items, DRC and congestion are in ``runs/34_excerpts.txt``, and
the MBIST and scan results in ``runs/34_test_results.txt``.

6. Time by stage
================

The table gives each stage's minutes, read from the times of the stage
files. Run 34's ECO is the second one, at 75eb289.

=======================  ========  ========
Stage                    Run 33    Run 34
=======================  ========  ========
Synthesis                1.7       1.3
Floorplan                0.4       0.4
Placement                8.0       9.2
Clock tree               29.1      32.8
Global route             6.0       6.8
Detailed route           26.7      22.2
Final and extraction     3.1       3.2
ECO, three rounds        23.7      28.4
Sign-off run             41.5      34.8
Own checks               21.7      16.9
=======================  ========  ========

7. What stays open
==================

- Mutants: 25 of 30 against a bar of 26, the same five survivors as
  release 1.3 (RTL freeze record, section 5).
- The sign-off antenna check cannot see a net's antenna ratio across an
  SRAM's edge; the pending row names the own check as its stand-in.
- Placement still legalizes tie cells far from their pins where the
  diodes took the nearest sites; the ECO moves them (section 3).
- The block's input pins carry no diode, so their ratio in the chip also
  depends on the top's metal (integration notes, section 2.4).
- No bench case puts a cell exactly on the CA-CFAR threshold, so a test
  of ``>=`` in place of ``>`` there is not made.
- ``signoff run --release`` was not run on run 34's build. No tag was set.
