===================================================================
Run 21: a whole run from an empty build folder, ECO in rounds
===================================================================

Run 21 is a whole run from an empty build folder on a fresh clone: ``make
final`` at commit 539babb (release 1.0 plus two README changes), then, in
the same clone, ``make signoff`` at commit a3740c6, which changes only the
ECO stage (``flow/scripts/eco.tcl`` and its rule in the ``Makefile``).
The stages up to the final one were therefore built at 539babb and the
ECO, the sign-off and the own checks at a3740c6; no stage before the ECO
ran again at a3740c6, since their inputs were unchanged. Every stage ran
with 8 threads on cores 0 to 7. ``make views`` then wrote the hand-off
views from the ECO database. The pictures show the routed layout and the
units after placement; the placement picture of run 21 is byte for byte
the one of run 16.

.. image:: 21_routed.png

.. image:: 16_units.png

1. Before the ECO
=================

The final stage, with its extraction and the flow's constraints, gave a
worst setup of -0.156 ns at the slow corner and a worst hold of +0.032 ns
at the fast corner (``final_timing.rpt``); run 20's ECO had started from
-0.16 ns. The ECO layout holds 92 hold buffers, as run 20's did, all of
them from the flow's stages, since the ECO's hold repair found nothing.

2. ECO in rounds
================

The ECO of run 20 had one round and no extraction after its route, so it
could not see the three pins that its own buffers left over their limits
(``runs/20_release.rst``, section 3). From commit a3740c6 the stage runs
up to three rounds. Each later round starts from the previous round's
routed database and extraction, puts buffers at the pins still over
their slew or capacitance limits and repairs hold; it stops at once,
leaving the layout as it is, when no pin is over its limit and no hold
is missed. The setup and design-rule repairs run in the first round
only: in a trial second round on run 20's ECO layout, the fan-out repair
split the MBIST element broadcast, whose twelve loads it counts together
with their antenna diodes, with a buf_1 (a 1.77 ns stage), and the worst
setup at slow fell from +0.154 to +0.02 ns. A net's macro inputs now get
one buffer for each macro, at that macro's pins, where run 20 put one
buffer at the middle of three macros 290 um apart and left two address
pins 2 ps over their slew limit.

Round 1 (``eco_1.log``) found 74 pins over their slew or capacitance
limits in the extraction of the final stage (``FLW-0956``; worst the MBIST
address pins of rows 1 and 2 at 1.53 ns against 0.60 ns) and put 32
buffers at them. It delayed the clocks of the three band A macros whose
leads were over 0.95 ns (0.960, 1.019 and 1.028 ns) with sg13g2_buf_1
cells, to 0.822, 0.882 and 0.889 ns. The setup repair resized one cell
(-0.139 to +0.093 ns with the flow's constraints), the hold repair found
nothing, and the design-rule repair resized 15 cells and put in 125
buffers. The router took up the 1,844 nets of the 175 changed cells and
their neighbours and ended with no violation; the antenna repair put in
49 and then 5 diodes and ended with no net over its ratio. Round 2
(``eco_2.log``) read the extraction of round 1's layout and stopped at
once::

    [INFO FLW-0956] eco round 2: 0 pins over slew or capacitance, worst hold 0.031 ns

With the flow's constraints the ECO layout has a worst setup of
-0.644 ns (``eco_timing.rpt``) on one path group only: the 7.5 ns budget
that the flow constraints put on the scan-mode bit from ``tck`` into
``clk`` registers, which no sign-off mode times, since each holds that
bit constant. On it, a buf_2 that round 1's fan-out repair put in drives
9 loads with 1.45 ns of slew (``fanout23797``, the same cell as in run
20). ``clk`` itself has +0.145 ns at slow with the flow's constraints.

3. Sign-off
===========

``make signoff`` ran ``signoff`` with the pending list of release 1.0 and
ended ``SIGNOFF FAIL`` (27 passed): the only failures were its two
electrical rows, under which nothing failed any more, and the rtl check
stayed open under its ``tool:`` row. The electrical check found no pin
over a limit in any mode at any corner::

    slew/func/slow_1p08V_125C: 0 pins over; worst u_mem_targets.u_macro/A_ADDR[4] 0.5263 ns (at most 0.5952)
    capacitance/func/slow_1p08V_125C: 0 pins over; worst u_mem_window.u_macro/A_DOUT[3] 63.36 fF (at most 64)
    fanout/func/slow_1p08V_125C: 0 pins over; worst pin_buffer_23/X 4 (at most 8), pin_buffer_5/X 4 (at most 8)

The two electrical rows were then taken out of ``signoff/pending``, and
``signoff run --record`` on the same build gave the verdict and the
figures that ``runs/signoff.csv`` holds (section 7). The table gives the
main figures against run 20.

==============================  ==================  ==================
Figure                          Run 20              Run 21
==============================  ==================  ==================
Setup, slow, func and mbist     +0.154 ns           +0.145 ns
Setup, slow, capture            +0.154 ns           +0.145 ns
Setup, slow, shift              +0.960 ns           +0.960 ns
Hold, fast, every mode          +0.038 ns           +0.039 ns
Slew pins over, every corner    2                   0
Capacitance pins over           1                   0
Clock-pin slew at typ           76 ps, none over    76 ps, none over
clk skew, slow (own check)      0.522 ns            0.529 ns
Macro clock leads in band       12 of 12            12 of 12
Clock nets across a macro       0                   0
DRC, 862 rules                  0 markers           0 markers
LVS                             pass                pass
Antenna nets                    0                   0
IR drop, VDD and VSS            0.507%, 0.422%      0.507%, 0.422%
Power on the workload, typ      99.5 mW             99.5 mW
Cell area                       887,300 um2         887,285 um2
Utilization                     52.5%               52.5%
Hold buffers                    0.17%               0.17%
==============================  ==================  ==================

4. The rtl check
================

The rtl check fails as in runs 18 and 20, with signoff 1.6d::

    fail registers: 460 of 6510 registers' next states differ from the RTL: u_mbist.fail_q[9], ...
    note: 130 registers of the RTL have no partner: fft_rd_en[0], u_fft.u_control.enable_delay[24], ...

Run 21 looked for the change of the global-route stage that sets it off.
Run alone with ``-D odb=``, on copies of run 21's databases, with cores 8
to 14, the check gave:

==============================================================  ========
Database                                                        rtl
==============================================================  ========
Tree stage                                                      pass
Global-route stage                                              fail
Global route, its 588 new buffers and 4 hold cells taken out    fail
Global route, its 214 resized cells given their tree masters    fail
Tree stage, less the 3 buffers that global route removed        pass
Tree stage, with only the 68 pin swaps of global route          fail
==============================================================  ========

The global-route stage's resizer swapped the inputs of 68 gates that
reach the next stage unchanged (``sg13g2_xor2``, ``nand2``, ``a21o`` and
the like, whose swapped pins have the same function in the Liberty).
Those swaps alone, applied to the tree database that passes, make the
check fail on the same 130 registers, while the equiv check proves the
final netlist equal to the synthesised one, register by register. The
row in ``signoff/pending`` keeps its ``tool:`` reason with this finding,
and ``make rtl-synthesis`` (the rtl check on the synthesised netlist),
which passed on run 21's build, stands in. The scripts that made the
databases of the table are in ``21_rtl_probe/``: ``list_masters.tcl``,
``list_nets.tcl`` and ``list_input_pins.tcl`` list a database,
``find_swaps.py`` finds the gates whose inputs carry the same nets in
another order, and ``apply_swaps.tcl``, ``remove_cells.tcl`` and
``set_masters.tcl`` make the variants. The flow keeps the resizer's pin
swaps: they change no function, and the sign-off list is the place for a
fault of the check.

5. Own checks
=============

``check-floorplan``, ``check-reset`` (12 items), ``check-mbist`` (14),
``check-scan`` (27), ``check-layout`` (19 at slow, 6 at fast, 2 of area and
3 of the GDS) and ``rtl-synthesis`` passed in ``make signoff`` on the ECO
netlist and layout. The MBIST and scan excerpts are in
``21_test_results.txt``.

======================================  ===========================  ==================
Figure                                  Run 21                       Limit
======================================  ===========================  ==================
clk skew, slow                          0.529 ns (2.553 to 3.082)    0.750 ns
clk skew, fast                          0.240 ns (1.032 to 1.272)    0.750 ns
Macro clock lead, slow                  12 of 12 in band, 0.673 to   0.5 to 1.0 ns
                                        0.932 ns
Clock nets across a macro               0 of 1,449                   none
Hold buffers                            92 cells, 0.17%              8%
Utilization                             52.5%                        47 to 57%
Scan chains                             787 to 788 flops, 6,299      within 1%
======================================  ===========================  ==================

6. Views
========

``make views`` at a3740c6 wrote every view from the ECO database and read
each one back (``21_views.txt``). Through its own Liberty model at the slow
corner the block's worst setup slack is +1.206 ns at ``tgt_ready``,
against +0.808 ns for the same port path in the flat netlist with its
SPEF; the model is written without the 5% derate and is optimistic on
input paths by about 0.4 ns, as the integration notes state. Report
excerpts (worst paths, electrical items, DRC, congestion) are in
``21_excerpts.txt``, written by ``runs/excerpts.py``.

7. Record
=========

With the pending list of commit 8daeb15 (the electrical rows taken out,
the rtl row's reason renewed) ``signoff run signoff/mimetite_rsp.toml -D
variant=eco --record --out build/signoff/record21`` ran on run 21's build
and wrote its figures to ``runs/signoff.csv``::

    SIGNOFF OPEN mimetite_rsp (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record

Its lock check compared the project's locked files and passed (2 of 2
items); in ``make signoff`` in the clone it had nothing to compare and was
not applicable. Its DRC ran all 862 rules of the deck and found no
marker; density was not checked.

8. What stays open
==================

- The rtl check, a fault of the check (section 4), with ``make
  rtl-synthesis`` standing in.
- With the flow's constraints, the 7.5 ns budget on the scan-mode bit
  from ``tck`` into ``clk`` registers reads -0.644 ns. No sign-off mode
  times that path, but the buf_2 that the first round's fan-out repair put
  on it drives 9 loads with 1.45 ns of slew. The flow's fan-out repair
  counts antenna diodes as loads, and the sign-off does not, so the
  repair splits diode-loaded nets with small buffers; the later rounds do
  not run it for that reason.
- The tightest electrical margin is ``u_mem_window.u_macro/A_DOUT[3]`` at
  63.36 fF against 64 fF at slow, a macro output pin.
- Run 21 is not one ``make signoff`` at one commit: the stages up to the
  final one ran at 539babb and the rest at a3740c6, whose only change is
  the ECO stage, and the release commit changes no flow input after
  a3740c6.
