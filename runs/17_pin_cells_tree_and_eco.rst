=====================================================================
Run 17: tie cells at their pins, tree buffers beside their sinks, ECO
=====================================================================

Run 17 is ``make signoff`` in a fresh clone, started at commit 1ef5774
with 8 threads. It was stopped at the tree stage and resumed at c431f5b,
which places tie cells at their macro pins and moves tree buffers beside
their sinks (section 1), and later at 8d4a398 after the global-route
recipe failed (section 2). Its ECO stage stopped twice in the resizer
(section 3), and the run ended there. Its routed database served for the
ECO trials of section 4, and its placement was taken over by run 18.

1. Pin cells and tree buffers
=============================

Run 16 left 140 slew, 10 capacitance and 6 fanout violations before its
ECO, most of them on peak list B's tie nets. The tree stage now places a
tie cell whose only load is a macro pin just outside the macro's face at
that pin, where it is over 30 um away (425 ties moved, every tie of list B
within 60 um of its pin afterwards). A tree buffer with a macro between
itself and each of its sinks is moved to the middle of those sinks (22
buffers in run 17). Before its ECO, run 17 had 42 slew, 12 capacitance
and 6 fanout violations, none of them on a tie net.

The move of the leaf buffers did not help the clock tree. Its south-east
zone held the sinks above the target list and a few beside its west end,
and the tree builder put the zone's root and its upper stages under the
list (``clkbuf_regs_0_`` at 1,883, 93 um). The leaves, moved up beside
their registers, then hung on nets of 400 um, and ``clk`` reached peak
list B's registers 0.94 ns after the earliest ones (slow corner, own
timing with run 17's extraction)::

    u_cfar_b.list_wr_data[23]/CLK             2102  482  arr 3.561
    clkbuf_leaf_51_clk_trunk_net_52228_regs    2182  463  arr 3.261  slew 0.577
    clkbuf_4_15__f_clk_trunk_net_52228_regs    2138   63  arr 2.774
    clkbuf_regs_0_/A                           1883   93  arr 1.901  slew 0.328
    clk_trunk_south_east_5/A                   1818  300  arr 1.533

The corner zone now takes every sink east of the rows up to the top of
the target list (commit 28cdf09), so that no zone spans the list.

2. Global route
===============

The global route ended with no overflow, and repair left a worst setup
slack of -0.133 ns with global-route parasitics at one endpoint
(``u_tap.tdo`` scan data), against -0.42 ns in run 16. The recipe then
failed on reading the overflow: it took the log's last line starting with
``Total``, which after the repair's legalization is ``Total Placement
Failures``. The recipe now reads the congestion table's line (commit
8d4a398), and the stage was run again from its start.

3. ECO stage
============

The ECO stage of run 16 made things worse at the macro pins. With the
extracted parasitics, a net that the resizer creates has no wire, so it
put buf_1 cells on nets of 900 um (2.0 ns on an MBIST address pin). The
stage now gives every net a placement estimate and reads the extraction
over it, so that new nets get an estimate. The first try stopped the
resizer on ``[ERROR EST-0104] inconsistent parasitics state``, because the
estimate came before the incremental global route. The second, with the
estimate after it, stopped the timing repair on ``[ERROR GRT-0703] No
segment was found in the routing that connects to the pin position``.
Timing is now repaired on the extraction alone, and the design rules
afterwards on the estimate and extraction (commit cd476e8).

The diodes that the stage put in from the incremental global route moved
neighbouring cells, whose pins the router then found without an access
point (``DRT-1231``). In run 16 this forced a full reroute. Diodes are now
left to the repair after the detailed route, and the stage routes only
what it changed.

4. ECO trials
=============

Each trial ran the ECO script on a routed database with 4 threads, and
its result was extracted and timed with the own scripts at each corner
(function constraints, no derate). The table gives the parasitics that
the repairs saw and the slew and capacitance pins left over at the slow
corner. Run 16's database had 156 violations before the ECO (with
fanout), run 17's had 60.

=====  ==========  ===========================================  =========  ========
Trial  Database    Parasitics of the repairs                    Pins over  Reroute
=====  ==========  ===========================================  =========  ========
--     run 16      extraction (sign-off of run 16)              121        full
A      run 16      extraction                                   122        changed
B      run 16      extraction, then estimate for design rules   123        changed
C      run 17      extraction, then estimate and extraction     11         changed
                   for design rules
=====  ==========  ===========================================  =========  ========

Trials A and B still had the tie nets, which the resizer does not
buffer. The 11 pins left in trial C had all been on the
extraction's list before the ECO: the MBIST address nets to rows 1 and 2
(0.68 ns at slow against 0.60) and four read-data outputs (70 fF against
64). The resizer's estimate knows no detour, so it saw none of them. The
stage now puts a buffer at every macro pin on that list (commit 6772509).

The ECO also measures each macro's clock lead with the extraction and
puts a delay cell in front of any clock that leads by more than 0.95 ns.
On run 17's database it delayed four macros, from 0.960 to 1.043 ns to
0.822 to 0.893 ns.

Not done in run 17: the sign-off run and the own checks.
