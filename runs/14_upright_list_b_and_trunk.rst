==================================================================
Run 14: peak list B upright, the clk trunk and the fitted layer RC
==================================================================

Run 12's setup misses had their cells on both sides of peak list B, which
lay across the east column 200 um short of the east edge, and its clock
misses came from one tree net across buffer rows 2 and 3. Run 13 showed
that the flow's Metal5 model was under half the extracted figure. Run 14
changed all three and was judged at global route in three trials, each
in a build folder of its own, before ``make signoff`` ran in a fresh clone.

1. Changes
==========

The changes are listed below, each with the script that holds it.

=================================  =============================================  ===================
Change                             Reason                                         Script
=================================  =============================================  ===================
Layer RC fitted per corner to      Metal5 0.086 fF/um in the platform against     ``fit_layer_rc.py``,
run 12's sign-off extraction       0.228 extracted at slow (15,542 nets, median   ``layer_rc.tcl``
                                   error 12.2%)
Peak list B upright (R270) on      CFAR B and CORDIC cells on both sides of the   ``macro_place.tcl``
the east edge, y = 196 to 980 um   list, nets up to 1,778 um round it
Metal5 strap on each of the        The upright list's Metal4 bars lie along the   ``pdn.tcl``
upright list's 200 supply bars     macro straps, 58 of 200 had a via
clk trunk of buf_8 stages to a     The stock tree had a net across rows 2 and 3   ``pre_cts.tcl``,
tap per zone; gates fed and        (1,432 ps clock-pin slew, skew 1.44 ns)         ``post_cts.tcl``
padded by measurement
rst_n and presetn held in          Scan mode bypasses their synchronizers         capture constraints
capture
Scan-mode net held from            Global placement stopped with list B upright   ``pre_place.tcl``
placement buffering                (``RSZ-2008``, wire step options empty)
=================================  =============================================  ===================

2. Trials
=========

Trial A placed the new floorplan with the fitted RC and built the first
trunk. Global placement first stopped on the scan-mode net::

    [CRITICAL RSZ-2008] buffering pin u_tap.scan_mode$_DFFE_PN0P_/Q: wire step options empty

It stopped the same way with the platform's RC, so the cause is the
floorplan and not the RC. With that net held from the placement's
buffering, the global route had no overflow, and repair with global-route
parasitics ended at -0.46 ns (18 endpoints, all ``u_solver.word`` and
``u_solver.sum``). Run 12 had ended its global-route repair at -0.621 ns
with the old RC, and run 13 at -1.338 ns with the fitted one. The worst
path shows a 32-bit accumulate of about 5 ns of gates and one net of
0.25 pF (0.9 ns) from the solver at (1,831, 189) um to the target list's
pin registers at (1,889, 79) um, round the list's west end, because the
list's pins faced south.

Trial B fenced CFAR B, pairing, CORDIC, solver and the output unit next to
their macros, each cell labelled with the unit of the nearest register it
feeds. Sized for 65% density, global placement diverged::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

Sized for 55%, below the placer's 60% target, and with the members spread
over their fences beforehand, the overflow of every fence stayed at 1.04
to 1.16 from the first iteration, and the trial was stopped. The fences
were dropped. The unit picture of trial A (below) shows the units in
compact groups in the order of the data flow without them.

.. image:: 14_units.png

Colours, in the order of the swatches at the lower left: butterfly A,
butterfly B, FFT control, CFAR A, CFAR B, pairing, CORDIC, solver, output,
input, memory wrappers, registers and APB, test and sequencer. Macros are
grey.

Trial C rebuilt the tree on trial A's placement after a review of the
changed plan (doc/design_review.rst, DR-26 to DR-33): clock gates copied
per zone, macro clocks fed from their own zone, gates and taps padded by
measurement. The table compares the clk tree of the two trials at the
slow corner, with placement parasitics (``check_clocks.tcl``).

==========================  ================  ================
Figure                      Trial A           Trial C
==========================  ================  ================
clk insertion               2.213 to 4.092    2.541 to 3.733
clk skew, slow              1.879 ns          1.191 ns
clk skew, fast              --                0.519 ns
Macro lead outside band     1 of 12           3 of 12
Global-route WNS            -0.46 ns          -0.69 ns
==========================  ================  ================

The band A macros of trial C led by 1.24 to 1.38 ns, because the padding
stages were measured before legalization moved them. The scripts now
legalize before measuring again, and pad each gate after its feed is
chosen.

3. make signoff
===============

``make signoff`` ran in a fresh clone with an empty build folder (8
threads, commit b854907). It stopped at the end of the global-route
stage::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The main route had no overflow and repair ended at -0.480 ns (136
endpoints, ``u_solver.word``). The incremental route inside diode
insertion (``repair_antennas`` in ``post_grt.tcl``) found three gcells one
track over on the horizontal layers below the window macro (x = 1,418 to
1,426 um, y = 230 to 266 um) and stopped the stage, because the flow's
own incremental repair route had cleared the router's overflow allowance.
Run 15 made the last empty incremental route keep overflow, which did not
reach this case; run 16 met the same stop and sets the allowance again
before diode insertion.

Not done in run 14: detailed routing, extraction and sign-off.
