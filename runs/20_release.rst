=====================================================
Run 20: trees kept in their zones, release 1.0 layout
=====================================================

Run 20 is ``make signoff`` at commit b8dfe5b, which moves a tree buffer
that stands in another zone than all of its sinks to their middle. Like
run 18 it started from a copy of run 17's build folder, whose synthesis,
floorplan and placement stamps matched the clone's inputs, so ``make``
began at the tree stage. The placement database is byte for byte the one
of run 16. The ECO stage ran at da71eae, which also buffers cell pins on
the extraction's slew and capacitance list. It ran with 8 threads. Its
ECO database is the layout of release 1.0, and ``make views`` wrote the
hand-off views from it. The pictures show the routed layout and the units
after placement.

.. image:: 20_routed.png

.. image:: 16_units.png

1. Tree
=======

The tree stage moved 191 tree buffers beside their sinks, the south-east
zone's root and upper stages among them, which now stand above the
target list. Before the ECO, with the extraction of the final stage,
``clk`` arrived at its registers from 2.555 to 3.105 ns at the slow
corner, against 2.613 to 3.571 ns in run 18. The ECO measured the macro
clock leads and delayed the three band A macros whose leads were 1.019
to 1.028 ns, with sg13g2_buf_1 cells.

2. ECO
======

The stage found 86 violations on the extraction before the ECO, put 28
buffers at pins on its slew and capacitance list, repaired setup from
-0.16 ns to +0.093 ns with the flow's constraints, and inserted 125
buffers for design rules. It routed the 1,829 changed nets incrementally
to no violation, and the antenna repair after the route left no net.

3. Sign-off
===========

``make signoff`` ran ``signoff`` with the pending list of run 16, and it
ended ``SIGNOFF FAIL`` (25 passed): the rtl check had no row yet, the
clock-slew row of run 16 had nothing left under it, and the recorded
figures were still run 16's. The pending list was then written from this
run (commit c096f88). Two whole runs on the same build followed:
``signoff run --release`` and ``signoff run --record``, since the command
takes them in separate runs. They ran side by side, so the release run
compared its figures with run 16's record. The release run ended
``SIGNOFF FAIL`` (26 passed; failed rtl, electrical, record), and the
record run ``SIGNOFF OPEN`` (26 passed; open rtl and electrical), after
which ``runs/signoff.csv`` holds run 20's figures. The release run's DRC
ran the deck's 590 main rules and left out the kit's extra rules, as it
does for a release of over 10,000 cells, while the record run and
``make signoff`` ran all 862. None of them found a marker. The table
gives the main figures against run 16.

==============================  ==================  ==================
Figure                          Run 16              Run 20
==============================  ==================  ==================
Setup, slow, func and mbist     +0.158 ns           +0.154 ns
Setup, slow, capture            +0.164 ns           +0.154 ns
Setup, slow, shift              +0.972 ns           +0.960 ns
Hold, fast, every mode          +0.017 ns           +0.038 ns
Slew pins over, slow            111                 2
Capacitance pins over, slow     10                  1
Clock-pin slew at typ           596 ps, 160 pins    76 ps, none over
clk skew, slow (own check)      0.888 ns            0.522 ns
Macro clock leads in band       8 of 12             12 of 12
Clock nets across a macro       39                  0
DRC                             0 markers           0 markers
LVS                             pass                pass
Antenna nets                    0                   0
IR drop, VDD and VSS            0.491%, 0.535%      0.507%, 0.422%
Power on the workload, typ      100.1 mW            99.5 mW
Cell area                       884,810 um2         887,300 um2
Utilization                     52.4%               52.5%
Hold buffers                    0.47%               0.17%
==============================  ==================  ==================

Two classes stay open, each with its row in ``signoff/pending``::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_mem_ch0b_odd.u_macro/B_BIST_ADDR[5] 0.5971 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout23774/X 334.1 fF (at most 300)
    fail registers: 460 of 6510 registers' next states differ from the RTL: u_mbist.fail_q[9], ...

The two slew pins lie behind the buffer that the ECO put at the middle of
the MBIST address net's macro pins, 2 ps over. The capacitance pin is a
buffer that the ECO's resizer put in on its placement estimate. The ECO
has one round, with no extraction after its route, so it cannot see
either. The rtl check fails as in run 18 (``runs/18_corner_zone.rst``,
section 3), and ``make rtl-synthesis`` (the rtl check on the synthesised
netlist) passes with 6 of 6 items on run 20's build.

4. Own checks
=============

``check-floorplan``, ``check-reset`` (12 items), ``check-mbist`` (14),
``check-scan`` (27) and ``check-layout`` (19 at slow, 6 at fast, 2 of
area and 3 of the GDS) pass on the ECO netlist and layout. ``rtl-synthesis`` joined ``make signoff`` after run 20 had
started, so it was run by hand on the same build. The MBIST and scan
excerpts are in ``20_test_results.txt``.

======================================  ===========================  ==================
Figure                                  Run 20                       Limit
======================================  ===========================  ==================
clk skew, slow                          0.522 ns (2.555 to 3.077)    0.750 ns
clk skew, fast                          0.239 ns (1.032 to 1.271)    0.750 ns
Macro clock lead, slow                  12 of 12 in band, 0.671 to   0.5 to 1.0 ns
                                        0.933 ns
Clock nets across a macro               0 of 1,449                   none
Hold buffers                            92 cells, 0.17%              8%
Utilization                             52.5%                        47 to 57%
======================================  ===========================  ==================

5. Views
========

``make views`` wrote every view from the ECO database and read each one
back (``20_views.txt``). Through its own Liberty model at the slow corner
the block's worst setup slack is +1.209 ns at ``tgt_ready``, against
+0.810 ns for the same port path in the flat netlist with its SPEF. The
model is written without the 5% derate and is optimistic on input paths
by about 0.4 ns, which the integration notes state.

Not done in run 20: a second ECO round on the routed and extracted
layout, which the three electrical pins would need, and a whole run from
an empty build folder at the release commit (run 19 was stopped).
