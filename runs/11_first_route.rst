=========================================
Run 11: first detailed route and sign-off
=========================================

The database of run 10, with no repair at global routing, was routed in
detail, finished and streamed to GDS, and ``signoff`` judged it in every
mode (``signoff run signoff/mimetite_rsp.toml -D variant=base``, 6 jobs,
31 minutes). The run was made to find every miss of the back end, with the
timing that run 10 had already shown to be far off.

1. Back end
===========

Detailed routing took 23 minutes on 8 threads. It began with 15,701
violations and ended with none after three rounds of antenna repair:

::

    [INFO DRT-0199]   Number of violations = 15701.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

The GDS merge stopped at first, because the flow was given no layout of
the SRAM macros:

::

    [ERROR] LEF Cell 'RM_IHPSG13_2P_256x32_c2_bm_bist' has no matching GDS/OAS cell. Cell will be empty.

The kit's SRAM layouts are now passed to the merge, and the GDS was
written with them.

2. Sign-off
===========

The table gives each check's verdict.

===========  =======  ==============================================================
Check        Verdict  Figure
===========  =======  ==============================================================
drc          pass     862 KLayout rules, no marker
lvs          pass     12 of 12 (SRAM macros as black boxes, the kit's)
antenna      pass     1 of 1
ir           pass     VDD 0.557%, VSS 0.505% of a 1.6% limit
routing      pass     6 of 6
power        pass     5 of 5
gatesim      pass     20 of 20 on the final netlist
equiv, rtl   pass     6 of 6 each
crossings    pass     17 of 17
slack        fail     func setup -15.259 ns at slow, 1,144 of 13,874 endpoints
electrical   fail     slew 1,085 pins at slow, worst 10.84 ns; capacitance 293 pins
clocks       fail     clock-pin slew 1,338.7 ps at typ (limit 150 ps), 12 pins
mutants      open     25 of 30 (listed)
===========  =======  ==============================================================

The worst lines of the slack check:

::

    fail setup/func/slow_1p08V_125C: -15.259 ns (at least 0), u_sequencer.phase[1]$_DFFE_PN0P_/Q
         to u_mem_ch1a_odd.rd_en_q$_DFF_PN0_/D; 1144 of 13874 endpoints miss, by 2997 ns in all
    fail hold/shift/slow_1p08V_125C: -2.7193 ns (at least 0), u_apb_bridge.request_q$_DFFE_PN0P_/Q
         to u_apb_bridge.u_sync_request.stage1$_DFF_PN0_/D; 288 of 13794 endpoints miss
    fail setup/shift/slow_1p08V_125C: -1.1366 ns (at least 0), scan_in[0] to u_tap.tdo$_DFF_N_/SCD

3. Diagnosis
============

Setup, slew and capacitance come from nets that run across buffer rows 2
and 3, which run 10 traced. One case is synthesis sharing the Booth
recoding of a twiddle word between the two butterflies, so a single
``o21ai_1`` drives flops in band A and band B (0.67 pF). Repair with
global-route parasitics was turned on for the next run.

The 12 clock pins over 150 ps hang on one trunk net of the clk tree,
``clknet_7_41_0_clk_regs``, whose driver stands in band B at y = 832 um
and whose loads stand in band A at y = 1,175 to 1,402 um. The tree builder
joins them straight across rows 2 and 3, and the route goes round them.

In shift mode the three clocks are one tester clock, so the held APB words
and the MBIST request were timed into clk registers at D, where no scan
flop takes data while shifting. Those hold checks are now dropped in the
shift constraints. The scan input of chain 0 was measured against clk,
although chain 0 starts at the TAP's falling-edge tdo flop. It is now
measured against tck. A rerun of the timing checks on this layout with
both changes passed shift setup at every corner, and the shift hold misses
left are scan paths (-0.379 ns at slow), which hold repair had not yet
seen.

4. Own checks on this layout
============================

On the final netlist of this run, ``make check-scan`` passed 27 of 27
(eight chains of 787 to 788 flops, two lockup latches in chain 0) and
``make check-mbist`` passed 14 of 14. ``make check-layout`` failed on the
clk tree at slow and passed the rest:

=========================  ==================================  ==========
Item                       Measured                            Limit
=========================  ==================================  ==========
Utilization                52.2%                               47 to 57%
Hold-buffer area           0.73% (391 cells)                   8%
clk skew, slow             1.362 ns (fail)                     0.750 ns
clk skew, fast             0.652 ns                            0.750 ns
clk insertion, slow        2.862 to 4.225 ns                   --
Macro clock lead, slow     0.394 to 1.229 ns (3 macros fail)   0.5 to 1.0
TopMetal2 in the GDS       0 shapes                            0
=========================  ==================================  ==========

The skew and the lead misses come from the same trunk nets across rows 2
and 3 as the clock-pin slew.

5. Not checked
==============

The ECO round was tried on this layout and stopped in detailed routing on
pins of untouched neighbours of new cells (DRT-1231). Its script was
changed and was not run to the end here. Views were not written.
