=========================================================
Run 18: a clock zone for the corner under the target list
=========================================================

Run 18 is ``make signoff`` at commit 28cdf09, which gives the corner east
of the rows, up to the top of the target list, a clock zone of its own.
It started from a copy of run 17's build folder, whose synthesis,
floorplan and placement stamps matched the clone's inputs, so ``make``
began at the tree stage. The ECO stage ran at 6772509 (buffers at macro
pins over their limits). It ran with 8 threads, beside other runs.

1. Sign-off
===========

``signoff`` ended ``SIGNOFF FAIL`` with 25 checks passed. Setup and hold
are met in every mode, capacitance passes, and every macro clock lead
lies in its band. The table gives the main figures against run 16.

==============================  ==================  ==================
Figure                          Run 16              Run 18
==============================  ==================  ==================
Setup, slow, func and mbist     +0.158 ns           +0.056 ns
Setup, slow, capture            +0.164 ns           +0.060 ns
Setup, slow, shift              +0.972 ns           +0.802 ns
Hold, fast, every mode          +0.017 ns           +0.028 ns
Slew pins over, slow            111                 15
Capacitance pins over, slow     10                  0
Clock-pin slew at typ           596 ps, 160 pins    215 ps, 8 pins
Macro clock leads in band       8 of 12             12 of 12
clk skew, slow (own check)      0.888 ns            0.967 ns
Clock nets across a macro       39                  25
IR drop                         0.535%              0.444%
Power on the workload, typ      100.1 mW            100.6 mW
Cell area                       884,810 um2         888,530 um2
==============================  ==================  ==================

The 15 slew pins are on write-data gates whose nets reach both banks of a
row (worst ``_52472_/B1``, 2.798 ns against 2.507), which the resizer had
left as it found them::

    fail slew/func/slow_1p08V_125C: 15 pins over; worst _52472_/B1 2.798 ns (at most 2.507)
    fail slew/func/typ_1p20V_25C: 214.97 ps (at most 150), u_solver.sum[27]$_DFFE_PP_/CLK; 8 of 6323 pins over

2. The corner zone did not move the tree
========================================

With the corner in a zone of its own, every sink of the south-east zone
stands above the target list, and still the tree builder put that zone's
root and upper stages under it::

    u_solver.word[63]/CLK                       2031  244  arr 3.571
    clkbuf_leaf_60_clk_trunk_net_52228_regs     2013  232  arr 3.303  slew 0.454
    clkbuf_4_13__f_clk_trunk_net_52228_regs     2072   85  arr 2.885
    clkbuf_regs_0_/A                            1886   89  arr 1.943  slew 0.345
    clk_trunk_south_east_5/A                    1818  335  arr 1.558

The move of tree buffers beside their sinks did not reach these stages,
because a dummy load of the builder (``clkload9``) stood under the list
beside them. A tree buffer that stands in another zone than all of its
sinks now moves to their middle, with its dummy loads (commit b8dfe5b).
On run 18's tree database this put the zone's root at 1,694, 306 um.

3. The rtl check
================

The rtl check failed on the final netlist: it found no partner for 130
registers that synthesis had merged (``u_mem_ch0b_odd.rd_addr_q[6]`` with
``u_mem_ch1b_odd.rd_addr_q[6]``, for example) and reported the cones
behind them as different::

    fail registers: 460 of 6510 registers' next states differ from the RTL: u_mbist.fail_q[9], ...
    note: 130 registers of the RTL have no partner: fft_rd_en[0], u_fft.u_control.enable_delay[24], ...

The same check, run alone with ``-D odb=``, passes on run 18's
synthesised netlist, placement and tree database, and fails from the
global-route database on. It passes on run 16's layout. The equiv check
proves run 18's final netlist equal to the synthesised one, register by
register, and the synthesised netlist is the same as run 16's but for
source paths. The failure is therefore taken as the check's own: it
stands in ``signoff/pending`` with a reason that starts with ``tool:``,
and ``make signoff`` runs the rtl check on the synthesised netlist
(target ``rtl-synthesis``) in its place.

4. ECO
======

The ECO stage put 11 buffers at macro pins, delayed five macro clocks,
repaired two hold endpoints, and inserted 118 buffers for design rules.
It routed the 1,564 changed nets incrementally to no violation, with no
antenna left. The remaining slew pins led to the buffers at cell pins of
commit da71eae.

Not done in run 18: the hand-off views and the record.
