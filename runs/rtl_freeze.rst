==========
RTL freeze
==========

The RTL is frozen at commit 51a9168 ("Register the spectrum words at the
CFAR input"), the last change to ``rtl/``. Its files are unchanged in
every later commit. From here on an RTL change needs a reason from a
report, a review or a failing test, and names it in its commit message.

1. State at freeze
==================

The table gives the function figures of CI on commit 848e3af, which
carries the frozen RTL and the bench of that time.

===========================  =======================  =====================
Figure                       Measured                 Bar
===========================  =======================  =====================
Bench runs                   10 of 10 pass            all
Latency, U = 2               7,415 cycles             8,108 cycles
Line coverage                99.47% (1,497 of 1,505)  90%
Branch coverage              98.40% (740 of 752)      90%
Mutants, all                 25 of 30 (83.3%)         85%
Mutants, control             20 of 20                 70%
===========================  =======================  =====================

Coverage and mutants are part of the test command of CI (``make ci``,
step ``function``), so every landing measures them.

2. Open at freeze
=================

The mutant bar is one short. Of the five survivors, two cannot be reached
by a functional bench (a clock-gate test enable used only in scan, and a
memory wrapper's read enable without reset, whose first read after reset
changes nothing). Three change timing inside the block that no port shows:
a CORDIC hand-over condition (targets, output times and latency were equal
with and without it on 18 scenes and 9 workloads), a Booth digit of the
butterfly that 104 scenes with extreme values did not reach, and the
MBIST controller's running flag in its first cycle, which the
specification does not tie to a cycle. They are listed in
``signoff/pending``.

The layout misses of runs 10 and 11 come from nets and a clk trunk that
cross buffer rows 2 and 3, and from synthesis sharing logic between the
two butterflies, which stand in different bands. If floorplan and tree
work cannot close them, an RTL change with that reason (for example a
copy of a control register for each band) may follow.

3. Changes after freeze
=======================

One RTL change followed the freeze. The table gives it with its reason.

=============================  ==============================================
Change                         Reason
=============================  ==============================================
Window write-data pin          The register sampled the held APB word every
register loads only under      ``clk`` cycle, which made it a crossing of
the window write request       scheme ``other`` that ``signoff`` does not
                               verify. Loaded under the write request, which
                               follows the synchronized APB request, it is a
                               qualified crossing. The bench passes 10 of 10
                               and the mutant draw keeps its five survivors.
=============================  ==============================================

4. Mutant survivors
===================

The mutant run of release 1.2 development (2026-12-26) catches 28 of the
30 mutants of the default draw (93.3%, bar 85%) and 20 of the 20 control
mutants. Mutant 9, which moved the MBIST running flag, is caught since the
interface specification fixes that flag to the ``clk`` edge and the bench
reads MBIST_STAT with ``clk`` held. Mutant 28, the CORDIC hand-over in
issue step 21, is caught by run ``test=scenes``. The plan now fixes the
back-end timing to the cycle (plan, section 5.3), the reference model
gives the cycle of every target, and the bench checks it at
``tgt_valid``. In the scene ``handover`` the mutant's third target leaves
126 cycles after the first instead of 128. Mutant 22, the test enable of
CFAR B's window gate stuck at 0, is caught by run ``test=tap``. That run
holds the gated scan enable high for 20 ``clk`` edges, from about 8 before
the CFAR start, on a measurement whose two ramps carry one signal. Both
detectors must then keep equal lists. With the mutant, list B keeps its
normal 64 peaks and overflows, while list A loses most of its peaks to
the cells that its open gate adds to the reference sum.

The table gives what is known of the two survivors.

========  ===========================================  =====================================
Mutant    Change                                       Finding
========  ===========================================  =====================================
12        ``u_mem_ch1a_even.rd_en_q`` without reset    Equivalent at every output. In
                                                       function mode ``mem_enable`` is low
                                                       through the core reset and ``rd_en``
                                                       is 0 at its last edge. In scan mode
                                                       the register differs only until the
                                                       next ``clk`` edge after ``rst_n``
                                                       falls: one extra macro read, which
                                                       changes no content.
24        Booth digit compare ``bits == 3'b011`` of    Equivalent. Bits 15:13 of the twiddle
          the butterfly                                imaginary part are 000 or have bit 15
                                                       set, so neither 011 nor 001 occurs.
========  ===========================================  =====================================

The new checks have limits, which the table lists.

==========================  ====================================================
Check                       Limit
==========================  ====================================================
Target cycles               Counted from the first target of each measurement.
                            The path from the last sample word to the first
                            target is checked only through the latency figure
                            of run ``test=workload``. Runs with a random
                            consumer are not timed.
Scan enable across the      Checks that the two detectors agree, not the values
CFAR start                  that the open gates take. Those values come from the
                            wrappers' scan words and the FFT's last reads, which
                            the reference model does not hold. A change that
                            acted on both detectors alike would pass.
CFAR start cycle            The tap run places the gated scan enable by a bench
                            constant, 4,628 ``clk`` cycles after the last sample
                            word, taken from the design. The plan gives the FFT
                            and CFAR times only as unit figures.
Scan enable with CFAR B     Shows at no port of the RTL. A CFAR start clears
idle                        the reference sum and shifts no older cell into a
                            tested position, because ``leave_lead``,
                            ``enter_lag`` and ``leave_lag`` and the peak test
                            use window cells only once ``fill`` has counted
                            them. Only the netlist's scan chains would show it.
Gate-level runs             On a netlist the step shifts the scan chains,
                            which show at ``scan_out``. The run then resets the
                            block and compares no lists, so gate simulation
                            checks only that the step leaves the block
                            working. Gate simulation passed 20 of 20 in run 23.
==========================  ====================================================

5. Mutant survivors with clock gating
=====================================

Clock gating (plan, section 13) changed the RTL and so the mutant draw.
The testbench and its cases stay as released in 1.2. On the gated RTL the
bench catches 25 of the 30 mutants of the default draw (83.3%, bar 85%),
in a mutant run on commit 6c98e49 that also passed coverage (99.5% of
lines, 98.5% of branches). The mutants check is therefore listed in
``signoff/pending``. Every survivor is equivalent at the ports in function
mode, as the table shows, so no functional test can catch it. A better
test for mutants 7 and 20 needs the bench to observe the clock gates
themselves, and is the first item of the next bench change.

========  ===========================================  =====================================
Mutant    Change                                       Finding
========  ===========================================  =====================================
4         ``u_output.list_addr[5]`` inverted at the    Equivalent. The register gives the
          register output                              target list's macro address for both
                                                       the solver's writes and the output's
                                                       reads, so every entry moves to the
                                                       mirrored half and is read back from
                                                       there. MBIST drives the macro through
                                                       its own address port.
7         Test enable of the pairing gate inverted     Equivalent in function mode. The
                                                       gate then passes every edge, which
                                                       changes power only. In scan shift it
                                                       would stop the pairing registers'
                                                       chain, which the RTL does not have.
                                                       The scan shift simulation of the
                                                       final netlist (make check-scan)
                                                       covers the gates in shift.
14        ``u_mem_ch1a_even.rd_en_q`` without reset    Equivalent, as mutant 12 of the
                                                       release 1.2 draw (section 4).
20        Abort no longer forces ``phase_next`` to     Equivalent. The CORDIC's enable is
          INPUT in the CORDIC's copy of the logic      ``phase_next`` at PAIR or
                                                       ``abort_next``. Without the abort
                                                       term ``phase_next`` can only be PAIR
                                                       more often, so the gate opens on
                                                       more edges and never on fewer.
26        Booth digit compare ``bits == 3'b011`` of    Equivalent, as mutant 24 of the
          the butterfly                                release 1.2 draw (section 4).
========  ===========================================  =====================================
