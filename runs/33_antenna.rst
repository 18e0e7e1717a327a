===================================================================
Run 33: antenna diodes at the SRAM pins
===================================================================

Run 33 is ``make cts`` from an empty build folder at commit d13e478,
``make eco`` on the same build at commit 894029d and ``make signoff`` at
894029d, with 8 threads on cores 0 to 7. The stages up to the clock tree
have the same inputs at both commits, so the later make reran none of
them. ``make views pictures pin-nets`` ran on the ECO layout on cores 8
to 14, beside the sign-off run. The later commits change the case
generators, whose files are unchanged, the documents, and a comment in
``flow/scripts/macro_diodes.tcl``. That file is an input of the
global-route and ECO stages, so ``make`` on run 33's build at a later
commit reruns the flow from the global route.

.. image:: 33_routed.png

.. image:: 33_units.png

1. Cause
========

Run 32's GDS held a net into an SRAM input
(``u_mem_ch0a_odd.u_macro/A_BIST_ADDR[6]``) at a cumulative antenna ratio
of 229 on Metal4 against the technology LEF's 200, counted with the metal
and gate inside the macro. The sign-off antenna check passed it:
``check_antennas`` sees the SRAM only through its LEF, not the metal and
gates inside it. In the wafer the Metal4 piece on the SRAM pin is etched
before the Metal5 that joins it to its driver. The kit's own antenna deck
passes such a net too, because it counts a driver that only a higher
metal joins.

2. Fix
======

``flow/scripts/macro_diodes.tcl`` puts an ``sg13g2_antennanp`` beside
every SRAM input, just outside the macro's keep-out, and beside every gate
that an SRAM output drives, unless a diode on the same net already stands
within 20 um. The global-route stage runs it after the flow's repairs,
then legalizes and routes the new cells incrementally. Each ECO round runs
it again after its own repairs, so that a diode split from its pin by a
new buffer is put back.

The global-route stage added 3,576 diodes in 6 s (all placed, maximum
displacement 94.6 um). The ECO rounds added 185 and 106 more, most of
them beside diodes that legalization had put beyond 20 um. On the ECO
layout the table gives each of the 3,867 diodes' distance to the nearest
pin of its net that is not a diode.

===============  =======
Distance (um)    Diodes
===============  =======
0 to 10          1,918
10 to 20         1,468
20 to 30         343
30 to 40         85
40 to 90         53
===============  =======

Of the 3,388 SRAM input pins, 29 have no diode within 40 um, all at the
target list and at peak list B, where the rows beside the pins are full.
The layout holds 4,164 diodes in all; the other 297 come from the
router's antenna repair.

The detailed route's first pass left one net over OpenROAD's antenna
ratio, against 140 in run 32, and one repair round cleared it.

3. Own antenna check
====================

``make check-antenna`` runs the kit's antenna deck on the layout GDS with
a driver or diode counted only from the layer that joins it to a net. On
run 33's ECO GDS it passed with no failing marker, in 980 s on 7 threads
beside the sign-off run and again in 820 s on 8 threads within ``make
signoff``. One net stands between the limit and the allowance of 220: the
``smp_tag[0]`` pin's wire to the hold buffer ``hold23536``, at 203.58
from Metal2 up, whose driver is outside the block.

::

    PASS klayout: 7 threads, 980 s
    INFO Ant.b_Metal2: ratio 203.58 stands, limit 200.0, allowed 220.0, at (919.340, 106.645)-(919.470, 107.065) in mimetite_rsp
    PASS antenna: 0 failing and 12 standing markers in 31 rules

Its self-test builds two layouts around one kit SRAM at run time. The bad
one fails with ratios of 589 (a bare Metal2 wire on an address input),
439 (a diode that only a Metal3 jumper joins, which the kit's deck
passes) and 229 (a Metal4 wire), and the good one passes.

4. Threshold test
=================

No bench case put a cell between the CA-CFAR threshold and a threshold one
partial product off: where the factor's high nibble was set, the floor
lay far above every noise peak. Bench run ``test=threshold`` uses a factor
of 4.5 and probe cells of both ramps at 0.94 and 1.06 of the threshold. On
a copy of the RTL with ``noise_sum[21:6] * factor[7:4]`` in place of
``noise_sum[21:5]``, ``signoff run --only lock,design,bench`` fails that
run alone:

::

    ERROR 102532.5 ns [threshold/threshold] target 1: expected f0180a57f81b3480, seen 1b7af50a66ed3200
    ERROR 103297.5 ns [threshold/threshold] unexpected target c2bc18d3e0c79887
    ERROR 103687.9 ns [threshold/threshold] read 014: expected 00000003, seen 00000004

On the RTL every run passes. The mutants check drew the same 30 mutants
and still catches 25 (bar 26), since none of them is in the CFAR.

5. Sign-off
===========

The sign-off run of ``make signoff`` passed 28 checks, left mutants open
and failed record, whose file held run 32's cell area (871,620 um2
against 893,260 um2, outside its tolerance of 17,400). ``signoff run
--record``, limited to the checks that give the recorded figures, then
renewed ``runs/signoff.csv`` from run 33's build. The antenna
check passed with a note that nothing fails under its pending row, which
stays because that check cannot see these nets. The table gives the main
figures against run 32.

==================================  ====================  ====================
Check                               Run 32                Run 33
==================================  ====================  ====================
Setup, slow, func                   +0.162 ns             +0.170 ns
Setup, slow, shift                  +0.950 ns             +0.949 ns
Hold, fast                          +0.030 ns             +0.029 ns
Clock-pin slew, typ                 124 ps                124 ps
DRC, LVS                            0 markers, pass       0 markers, pass
Antenna (sign-off)                  0 nets                0 nets
Strict antenna deck (own)           not run               0 failing, 1 net
                                                          standing at 203.6
IR drop, VDD                        0.314%                0.314%
Power, FFT phase at typ             66.6 mW               66.7 mW
Cell area                           871,618 um2           893,260 um2
Bench, gate simulation              15 of 15, 20 of 20    16 of 16, 22 of 22
Mutants                             25 of 30              25 of 30
==================================  ====================  ====================

The own checks of ``make signoff`` passed: floorplan (50.4% placed),
reset, MBIST and scan on the ECO netlist, layout (``clk`` skew 0.520 ns at
slow and 0.216 ns at fast, macro clock leads 0.616 to 0.828 ns, hold
buffers 0.43%, utilization 52.6%) and the antenna check. ``make views``
wrote the views from run 33's ECO database and the read-back passed
(``runs/33_views.txt``).

6. Time by stage
================

The table gives each stage's minutes, read from the times of the stage
files.

=======================  ========  ========
Stage                    Run 32    Run 33
=======================  ========  ========
Synthesis                2.1       1.7
Floorplan                0.7       0.4
Placement                11.9      8.0
Clock tree               48.9      29.1
Global route             11.2      6.0
Detailed route           51.4      26.7
Final and extraction     4.3       3.1
ECO, three rounds        37.6      23.7
Sign-off run             66.0      41.5
Own checks               10.5      21.7
=======================  ========  ========

The own checks of run 33 include the antenna check (13.7 minutes).

7. What stays open
==================

- Mutants: 25 of 30 against a bar of 26, the same five survivors as
  release 1.3 (RTL freeze record, section 5).
- The sign-off antenna check cannot see a net's antenna ratio across an
  SRAM's edge; the pending row names the own check as its stand-in.
- 29 SRAM inputs have no diode within 40 um, and the ECO adds diodes
  beside ones that legalization moved beyond 20 um. The strict deck
  passes every such net on run 33.
- The block's input pins carry no diode, so their ratio in the chip also
  depends on the top's metal (integration notes, section 2.4).
- No bench case puts a cell exactly on the CA-CFAR threshold, so a test
  of ``>=`` in place of ``>`` there is not made.
- ``signoff run --release`` was not run on run 33's build. No tag was set.
