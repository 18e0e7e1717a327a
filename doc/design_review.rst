==================================================
Mimetite-RSP radar signal processor: design review
==================================================

1. Scope
========

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. A second set of cases, read from the plan and the requirements,
followed. Each finding below has a failing case, and the plan was changed
where a fix is given. The cover column names the test or run that shows
the fix. A cover marked open has not been run yet.

2. Findings
===========

The first review's findings are listed below.

=====  ==========================================  ========  ==============================================  =========================================
ID     Failing case                                Severity  Fix                                             Cover
=====  ==========================================  ========  ==============================================  =========================================
DR-1   Single-port target list: a solver write     serious   Fixed-priority arbiter, the solver's write      bench run ``test=backpressure``
       meets an output read in 26 of 38 cycles                wins, the read retries behind a two-entry
       with 26 targets queued, so one is lost                 buffer
DR-2   A ready acted on one cycle late accepts a   serious   Two-entry skid buffer, its load enables taken   bench runs ``test=workload`` (64 words)
       held word twice (128 words for 64)                     from ``tgt_ready`` directly                     and ``test=backpressure``
DR-3   ``trst_n`` through a synchronizer loses     serious   TAP state, IR and test bits reset by            bench run ``test=reset_all``
       the first two ``tck`` edges                            ``trst_n`` directly, timed as a TAP input       (IDCODE from the first edge)
DR-4   A lockup latch after a synchronizer's       serious   Synchronizer stages stitched as one unit        CI floorplan and scan check; crossings
       first stage gives it two loads                                                                         17 of 17 on the ECO layout (run 12)
DR-5   ``scan_out`` toggles in capture against     serious   ``scan_out`` gated by the gated scan enable     early and full sign-off in ``capture``
       an 18 ns budget                                                                                        (constant, no exception, run 12)
DR-6   MBIST start sends test patterns out as      serious   Abort, idle ports around ``BIST_EN``, empty     bench run ``test=mbist``
       targets and breaks the idle-cycle rule                 lists, count discarded targets
DR-7   ``rst_n`` clears the held read word while   serious   Held words have no reset and load only on a     bench runs ``test=reset_core`` and
       the acknowledge is in the synchronizer                 new request                                     ``test=reset_apb``
DR-8   The 20 um bank gap carries about 97 nets    serious   Every bus runs through the east column, gaps    runs 01, 03 and 12 (10 nets a gap, no
       on 49 usable tracks                                    capped at half their tracks                     overflow), CI floorplan check
DR-9   Stacked peak lists squeeze 146 nets past    serious   List A north-east, list B at mid-band B,        runs 03, 10 and 12 (no overflow near
       each other through 50 um                               target list south                               the lists), CI floorplan check
DR-10  Pairing misses a target at -0.4 bin         minor     Bins compared modulo 512                        bench case ``edge``
       across bins 511 and 0
DR-11  One CFAR pass cannot close the circular     minor     Read order 494 to 511, 0 to 511, 0 to 17        bench cases against the model
       windows and write in bin order
DR-12  A one-cycle ``apb_pready`` delay on a       minor     Access time stated as a range of ``pclk``       bench run ``test=registers``
       window collision cannot be checked                     cycles, a collision adds at most one
DR-13  The latency limit fails at U = 1            minor     The limit follows the U that synthesis fixes    synthesis count, run 01 (U = 2)
DR-14  Test-mode bits rely on ``trst_n`` at        minor     None in the design: the integration notes       integration notes
       power-up                                               require ``trst_n`` low at power-up
DR-15  A falling-edge flop in mid-chain passes     minor     Falling-edge flops head their chains            scan shift simulation, run 02
       two bits in one shift
DR-16  BIST clock pins timed apart from the        minor     BIST clock pins on the functional clock nets    memory wrappers
       functional clock pins
DR-17  Balanced macro clocks need delay cells on   minor     Macro clocks planned 0.7 ns early at slow       run 04 (lead 0.64 to 0.82 ns, hold
       1,340 macro inputs                                                                                     buffers 0.84% of cell area)
DR-18  A 2,214 um outline cannot hold two banks,   minor     Width 2,260 um, height from 52%                 CI floorplan check
       a list macro and an opening
DR-19  Unit sizes summed to 34,000 cells           minor     Butterfly estimate 5,500, total 33,000          synthesis count, run 01 (33,260)
DR-20  ``clk`` at mid-edge conflicts with the      minor     Pin order APB, clocks, samples, targets         CI floorplan check
       pin order
=====  ==========================================  ========  ==============================================  =========================================

The second set of cases is listed below.

=====  ==========================================  ========  ==============================================  =========================================
ID     Failing case                                Severity  Fix                                             Cover
=====  ==========================================  ========  ==============================================  =========================================
DR-21  ``rst_n`` asserted asynchronously just      serious   Reset assertion synchronized: macro enables     bench run ``test=reset_core``, all
       before a clock edge can switch the window              blocked one cycle before the domain clears      window rows read back
       address while its write enable is high
DR-22  Functional address and enable nets of       serious   In scan mode each wrapper folds its address     scan capture check, run 02
       every macro are observed by neither MBIST              and enable pin registers into the word that
       nor scan                                               its read register captures
DR-23  A peak with several matches pairs           serious   Each peak used once: equal bins first, then     bench case ``multimatch``
       differently in model and RTL, and up to                neighbours a - 1 before a + 1
       147 pairs break the latency limit
DR-24  A configuration write between the two       minor     Configuration copied into working registers     bench run ``test=scenes``
       channels' passes of one FFT stage gives                when a measurement opens
       them different scaling
DR-25  An APB window write during MBIST is         minor     Window accesses during MBIST complete with      bench run ``test=mbist``
       acknowledged and lost                                  ``apb_pslverr`` and no effect
=====  ==========================================  ========  ==============================================  =========================================

The floorplan and clock structure were changed after run 12 (peak list B
upright on the east edge, the clk trunk placed from the floorplan). The
changed plan sections were reviewed again against the requirements, with
the trial database of run 14 as the worked case. The findings are listed
below.

=====  ==========================================  ========  ==============================================  =========================================
ID     Failing case                                Severity  Fix                                             Cover
=====  ==========================================  ========  ==============================================  =========================================
DR-26  clk skew 1.69 ns at slow against 0.75 ns:   serious   Gates copied per zone and fed from the branch   check-layout skew, runs 15 and 16
       CFAR B's gate drives 680 registers through             or root stage measured best, early gates and
       137 tree buffers and clocks them 0.52 ns               taps padded with measured buf_2 stages
       after the ungated ones from any feed
DR-27  123 clock-tree pins over the 150 ps slew    serious   CFAR B's gate copied for its registers in the   sign-off clock slew, run 16
       limit, worst 0.86 ns, where CFAR B's gated             south zone
       tree has buffers south of the target list
DR-28  Clock nets still join both sides of rows 2  serious   Macro clocks fed only from nets driven in       check-layout macro crossing, run 16
       and 3: a macro clock fed from a band B                 their own zone, gates copied per zone
       net, and butterfly A's gated tree with
       leaves in band B
DR-29  Peak list B's clock buffer 396 um from its  moderate  Buffer placed outside the edge that holds the   check-layout macro lead, run 16
       pin, A_CLK slew 0.27 ns at slow                        clock pins
DR-30  The upright list's Metal4 supply bars run   moderate  A Metal5 strap on every bar, tied to each       grid script stop check (200 of 200
       along the Metal5 macro straps: 58 of 200               crossing TopMetal1 strap                        bars), sign-off grid and IR, run 16
       bars get a via
DR-31  88 of list B's 340 nets have a cell south   moderate  Target list turned to face north (run 16).      run 16; fences stopped global
       of the target list and detour round its                Column fences did not converge                  placement (run 14 trial B)
       west end
DR-32  Tap inputs 0.33 ns apart once gates and     minor     Taps padded by measurement after the gates      check-layout skew, runs 15 and 16
       macro clocks hang on branch stages                     are fed
DR-33  Macro inputs need hold buffers after all:   minor     None in the design, the plan corrected; hold    hold-buffer share, run 16
       fast-corner lead 0.24 to 0.51 ns against               buffers stay under 8%
       hold times of 0.34 to 0.40 ns
=====  ==========================================  ========  ==============================================  =========================================

Release 1.1 was read again as a chip team receiving it would read it: the
netlist against the plan's register structure, the hand-off views in a
timer without the project's tools, the electrical margins and the mutant
survivors. The findings are listed below. Run 22 was a trial of the fixes,
and run 23, the release run, is the cover.

=====  ==========================================  ========  ==============================================  =========================================
ID     Failing case                                Severity  Fix                                             Cover
=====  ==========================================  ========  ==============================================  =========================================
DR-34  Flat synthesis merged 130 equal             serious   Every register cell kept in synthesis, so that  rtl check of the final netlist and pin
       registers, 80 of them address pin                      registers map one to one onto the RTL           register report, run 23
       registers: one flop drove two macros
       across a band from one clock zone, and
       the rtl check found no partner for them
DR-35  The hand-off SDC sources a procedure of     serious   Each mode's SDC written with the register       views read-back, SDC comparison, run 23
       the sign-off tool and reads in no other                that the procedure chooses, checked in plain
       timer                                                  sta within 5 ps of the signed-off constraints
DR-36  The Liberty models carry no derate and      serious   Late and early model per corner, each port's    views read-back, model comparison,
       are 0.4 ns optimistic at ``tgt_ready``                 arcs moved by the measured optimism, checked    run 23
                                                              to 10 ps
DR-37  A read-data output at 63.36 fF of its       moderate  Every macro output above 90% of a limit at      ECO macro output report and sign-off
       64 fF limit at slow                                    slow buffered beside its pin in the ECO         electrical, run 23
DR-38  The ECO's fan-out repair counts antenna     moderate  Diodes held off their nets during that repair   flow timing after the ECO, run 23
       diodes as loads and split the scan-mode                and put back on the net of the nearest gate
       net with a buf_2 (1.45 ns slew, flow
       budget missed by 0.644 ns)
DR-39  The specification leaves the back-end       minor     Cycle rules in the plan (section 5.3), in the   mutant run, bench run ``test=scenes``
       cycle open, so a CORDIC hand-over two                  reference model and checked at ``tgt_valid``
       steps early passes every test
DR-40  A stuck test enable of CFAR B's window      minor     Gated scan enable held high across the CFAR     mutant run, bench run ``test=tap``
       gate passes every test                                 start on a scene with equal ramps, where both
                                                              detectors must agree
DR-41  Records print absolute build paths, and     minor     Writers give paths from the build folder, and   ``runs/23_release.rst``
       the unit picture names no unit                         the unit picture carries a legend
DR-42  The tree builder gave two stages of CFAR    serious   Tree stages over 8 children split into copies   sign-off fanout, run 23
       B's south-east gate tree 16 children                   on the same input net after the tree is built
       each, over the fanout limit of 8 (run 22)
DR-43  The ``tap`` run's scan enable step shifts   moderate  scan_out judged with ``scan_en`` low, and the   gate simulation, run 23
       the chains of the final netlist, which the             block reset when scan_out moves in the step
       RTL does not have, and fails in gate
       simulation (run 22)
=====  ==========================================  ========  ==============================================  =========================================

The power plan (plan, section 13) changed the architecture, so it was
reviewed in the same way: each gate's enable against every register of
its bank, cycle by cycle through each phase, abort, MBIST and scan, and
the tree's buffer sizes against its loads, skew and clock slew. The
findings are listed below. Runs 24 and 25 were trials of the tree on
release 1.2's placement, run 26 the first whole run, and run 28 the trial
of the fixes that run 26 called for (DR-52 and DR-53).

=====  ==========================================  ========  ==============================================  =========================================
ID     Failing case                                Severity  Fix                                             Cover
=====  ==========================================  ========  ==============================================  =========================================
DR-44  The tree builder took sg13g2_buf_16 for     serious   Leaf buffers sg13g2_buf_4, stages buf_4 and     tree report and power estimate, run 24;
       every stage, 4.6 sinks a buffer on                     buf_8, each leaf tree headed by buf_8           sign-off power, run 26
       average: 33.5 mW of 99.8 in the tree
DR-45  buf_2 leaves spread the register arrivals   moderate  buf_4 kept at the leaves                        tree-stage clock report, run 25
       to 0.715 ns at slow, at the 0.75 ns skew
       limit
DR-46  An enable register loaded from the          serious   The sequencer gives its next phase and next     bench and mutant runs on RTL, run 26
       current phase opens a unit's gate one                  abort, and each enable register loads from
       cycle after the unit's first change, so                those
       the start edge of each phase is lost
DR-47  The input unit's write-data registers       serious   The input gate stays open 2 cycles after        bench run ``test=workload`` (target
       shift out the last word for 3 cycles                   INPUT ends                                      cycles), run 26
       after the FFT phase begins; a gate closed
       with the phase loses the last point
DR-48  A sink that stalls the target stream past   serious   The output unit's gate stays open while a       bench run ``test=backpressure``, run 26
       the end of PAIR leaves targets in the                  word is in the list, the macro reads, the
       list; a gate closed on PAIR alone would                output register or the skid buffer
       hold them
DR-49  After an abort in DETECT the CFAR's write   moderate  The list wrappers' gates stay open 3 cycles     bench runs ``test=mbist`` and
       data settles two edges later and the                   after their wake term                           ``test=errors``, run 26
       wrapper's pin register one edge after;
       BIST_EN then finds a stale pin value
DR-50  The configuration bank is written in the    minor     Left on the free clock (0.4 mW); a gate would   none needed
       first cycle of the synchronized APB                    need the request's first synchronizer stage
       request, so no register gives its enable               from the bridge
       a cycle ahead
DR-51  A stuck-open gate or an enable term that    moderate  Survivors argued in the RTL freeze record and   mutant run, run 26; the next bench change
       opens too often changes power only, so                 listed as pending; the next bench change
       no functional test catches it (mutants 7               observes the gates
       and 20)
DR-52  A gate copied only for zones with 8 of      serious   A copy of the gate in every zone that holds     layout check on the tree database, run 28
       its registers kept MBIST's one flag above              any of its registers
       buffer row 4 on its tree, which crossed
       the row; the routed net reached 0.31 pF
       and clk skew 2.40 ns (run 26)
DR-53  Gates fed later move load on the branch     moderate  Every gate measured once more after all are     clock gate report, run 28
       stages that earlier gates hang on; the                 fed, and padded where still early
       south-east copies ended 0.3 to 0.4 ns
       early and CFAR B's noise sum missed
       setup by 0.44 ns at global route (run 26)
DR-54  The long wires of four band A macro         serious   A feed buffer beside the driver of the tree     layout check (clk skew) on the tree
       clock buffers hung on band A's tap net                 net carries each macro clock's wire             database, run 29, and routed, runs 29
                                                                                                               to 31 (0.599 ns at slow, run 31)
       and its first stages; every register of
       the zone came 0.4 ns after the rest and
       clk skew was 0.86 ns on run 28's routed
       layout
DR-55  Every move of a gate during feeding and     minor     Only the nets that a move touches are           tree stage time and clock gate report,
       padding estimated the whole block again                estimated again, then the timer's delays        run 29
       (1.4 s a move); the tree stage took 73                 are recomputed
       minutes in run 26
=====  ==========================================  ========  ==============================================  =========================================

Release 1.3 was then checked against the requirements, the interface
specification and IEEE 1149.1 at the block's ports, and its constraints
and checks against the requirements. The findings are listed below.

=====  ==========================================  ========  ==============================================  =========================================
ID     Failing case                                Severity  Fix                                             Cover
=====  ==========================================  ========  ==============================================  =========================================
DR-56  The TAP loaded its instruction register     serious   The instruction register and both bits change   bench runs test=mbist and test=tap, run
       and both test bits on the rising edge that            on the falling edge in Update-IR, Update-DR     32
       leaves Update-IR or Update-DR, and cleared            and Test-Logic-Reset, and their reset is
       them only at the rising edge after                    released by a rising-edge stage of trst_n
       entering Test-Logic-Reset, so five tck
       cycles with tms high from Shift-DR, tck
       then parked, left MBIST or scan mode on,
       and MBIST started 25 ns late
DR-57  tdo came from the falling-edge flop alone,  moderate  tdo is gated by a TAP state bit that trst_n     bench run test=tap, check-reset
       which has no reset, so after trst_n with              resets and that changes only where the flop     (tdo_idle), run 32
       tck stopped it kept its last value,                   holds 0. Every SDC drops the setup check from
       unknown at power-up                                   that bit to tdo
DR-58  Every mode held scan_en by case analysis,   moderate  The shift constraints leave scan_en free, so    sign-off slack, shift mode, run 32
       so its tree to 6,456 scan enables and                 sign-off times it with its 18 ns budget at 25
       every clock gate test enable was bounded              MHz
       only by the flow's constraints
DR-59  The scan protocol and simulation forced     moderate  Protocol and simulation force every scan input  check-scan, run 32
       scan_in in the low phase, outside the                 0 to 18 ns after the rising edge, so chain 0
       window of 0 to 18 ns after the rising edge            of 807 flops takes 806 shift cycles
       that the shift constraints time, and chain
       0's length in shift cycles depended on the
       force time
DR-60  The CI floorplan check printed utilization  minor     The placed design is held to 45 to 55% (plan,   check-floorplan and its self-test in CI
       and passed any figure                                 section 8.1)
DR-61  The Liberty models are written with the     minor     The integration notes state that the models     none needed
       function constraints, so they carry no arc            serve function mode and that shift is timed
       from scan_en or to scan_out, which the                with the netlist and SPEF
       integration notes did not say
=====  ==========================================  ========  ==============================================  =========================================

Release 1.4's layout was then read with the kit's antenna rules on the
GDS, and its bench with single-line faults of the RTL. The findings are
listed below.

=====  ==========================================  ========  ==============================================  =========================================
ID     Failing case                                Severity  Fix                                             Cover
=====  ==========================================  ========  ==============================================  =========================================
DR-62  A net into an SRAM input reached a          serious   An antenna diode within 25 um of every SRAM     check-antenna, run 34
       cumulative antenna ratio of 229 on Metal4             input and of every gate that an SRAM output
       against 200 in the GDS, where a higher                drives (placement: DR-64). The own check runs
       metal was the first to join its driver.               the kit's antenna deck with drivers and diodes
       check_antennas sees the SRAM only through             counted only from the layer that joins them
       its LEF, not the metal and gates inside
       it, so sign-off passed it
DR-63  No bench case put a cell between the        moderate  Bench run test=threshold, with cells of both    bench run test=threshold, on the RTL and
       CA-CFAR threshold and one a partial                   ramps at 0.94 and 1.06 of the threshold and a   on a copy with the high product halved
       product away from it, so a halved high                factor of 4.5
       partial product passed every run
=====  ==========================================  ========  ==============================================  =========================================

The distance from each SRAM input to its diode was then measured on a
layout of main after release 1.4, and the layout with the new diodes was
signed off. The findings are listed below.

=====  ==========================================  ========  ==============================================  =========================================
ID     Failing case                                Severity  Fix                                             Cover
=====  ==========================================  ========  ==============================================  =========================================
DR-64  Legalization carried SRAM input diodes,     moderate  The SRAM input diodes take the free sites       check-layout, run 34; it fails on the
       placed 11 um outside the macro, into free             nearest to their pins before global placement,  layout of the earlier flow rebuilt from
       rows up to 91 um from their pins, and                 stay FIRM, and go back onto their pins' nets    an empty build folder
       under peak list B the two keep-outs met,              after each repair. Peak list B stands two cell
       so no row lay beside the target list's                rows higher. check-layout fails on a diode
       inputs. 32 inputs had no diode within 40              beyond 25 um
       um, and no check measured the distance
DR-65  With the diodes on the sites beside peak    moderate  The ECO's first round moves a tie cell more     signoff electrical, run 34
       list B's pins, placement legalized 29 of              than 50 um from a load to the free site
       its tie cells up to 326 um from their                 nearest its loads, and routes its nets again
       pins, and the resizer leaves tie nets
       alone: 0.690 ns of slew at slow against
       0.595 on A_DIN[55]
=====  ==========================================  ========  ==============================================  =========================================
