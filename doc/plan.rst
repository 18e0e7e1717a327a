==========================================
Mimetite-RSP radar signal processor: plan
==========================================

1. Design
=========

Mimetite-RSP is the baseband processor of a two-channel 24 GHz MFSK
blind-spot radar. One measurement interleaves two stepped ramps, A and B, of
512 steps each, and the hub delivers one 64-bit sample word per step. The
block windows each word, runs a 512-point complex FFT in place on the four
spectra (channels 0 and 1 of ramps A and B), detects peaks with one CFAR
detector per ramp, pairs the A and B peaks, turns the phase differences into
angles with an iterative CORDIC and solves range, radial velocity and
azimuth for every pair. Targets leave on a 64-bit valid/ready stream.
Configuration and window load use APB3 on its own clock, and an IEEE 1149.1
TAP runs MBIST and selects scan test mode.

The block is implemented flat as one level, ``mimetite_rsp``, in IHP SG13G2
with the kit's standard cells and twelve SRAM macros. Every other module
carries the prefix ``rsp_``. The number of butterfly units U is the sizing
parameter ``BUTTERFLY_UNITS`` (1 or 2) of the top module.

The units are listed below with their planned sizes and the sizes that
the first hierarchical synthesis gave (run 01), both counted without
buffers and tie cells. The count at U = 2, 33,260 cells, is the nearer to
the planned 33,000, so U = 2 is kept (a flat synthesis at U = 1 gave about
27,200).

=====================================  =========================  ============  ===========
Unit                                   Module                     Planned       Synthesized
=====================================  =========================  ============  ===========
Butterflies, FFT control, twiddle ROM  ``rsp_fft``                13,500        12,166
Buffer ports, memory wrappers          ``rsp_buffer_port``,       2,500         3,149
                                       ``rsp_sram_*``
Input unit                             ``rsp_input``              1,500         2,230
CFAR detectors, two                    ``rsp_cfar``               4,000         5,977
Pairing                                ``rsp_pairing``            1,200         1,556
CORDIC                                 ``rsp_cordic``             1,500         3,734
Solver                                 ``rsp_solver``             2,500         1,778
Target list and output stream          ``rsp_output``             500           692
Sequencer and status                   ``rsp_sequencer``          800           54
APB bridge and register file           ``rsp_apb_bridge``,        2,000         1,309
                                       ``rsp_registers``
TAP                                    ``rsp_tap``                600           271
MBIST controller                       ``rsp_mbist``              2,400         315
Top level and reset synchronizer       ``mimetite_rsp``           (none)        29
Total                                                             33,000        33,260
=====================================  =========================  ============  ===========

The CORDIC is larger than planned because its byte-serial multiplier forms
the eight exact products of each target. The MBIST comparators sit in the
memory wrappers, and the status registers in the register file.

Clock gates (``rsp_clock_gate``, around ``sg13g2_slgcp_1``), synchronizers
(``rsp_sync``) and reset synchronizers (``rsp_reset_sync``) are wrapper
modules. Ports, pin order and registers are given in the interface
specification (Mimetite-RSP interface, sections 2 to 5).

2. Clocks and modes
===================

The block has three clocks, mutually asynchronous in function.

=========  ======  ==========================  ============  =====================================
Clock      Port    Period (func, capture,      Period        Contents
                   mbist)                      (shift)
=========  ======  ==========================  ============  =====================================
``clk``    clk     7.5 ns (133 MHz)            40 ns         datapath, memories, MBIST, clk side
                                                             of the APB bridge, registers
``pclk``   pclk    20 ns (50 MHz)              40 ns         pclk side of the APB bridge, ``irq``
``tck``    tck     50 ns (20 MHz)              40 ns         TAP controller and data registers
=========  ======  ==========================  ============  =====================================

Setup uncertainty is 0.23 ns and hold uncertainty 0.05 ns on every clock in
every mode, with 5% OCV early and late on cells and nets. Signed-off corners
are the kit's slow (1.08 V, 125 C) with maximum RC, typical, and fast
(1.32 V, -40 C) with minimum RC.

The block is timed in four modes, one SDC each.

===========  ===============================  ===============================================
Mode         Clocks                           Held by case analysis
===========  ===============================  ===============================================
``func``     clk 7.5, pclk 20, tck 50 ns      scan_en = 0, scan-mode bit = 0, MBIST bit = 0
``mbist``    clk 7.5, pclk 20, tck 50 ns      scan_en = 0, scan-mode bit = 0, MBIST bit = 1
``shift``    all three at 40 ns, one phase    scan_en = 1, scan-mode bit = 1
``capture``  clk 7.5, pclk 20, tck 50 ns      scan_en = 0, scan-mode bit = 1
===========  ===============================  ===============================================

Crossings between the asynchronous clocks are bounded by
``set_max_delay -ignore_clock_latency`` of one period of the faster clock
with ``set_false_path -hold``. No clock groups and no blanket false paths
are used. Every crossing goes through an ``rsp_sync`` two-stage synchronizer
or is held data qualified by one (section 11.4).

3. Resets
=========

Each domain has its own active-low reset. The table gives the minimum
asserted length, which covers every clock and handshake that the reset must
clear.

===========  ==========  ====================================  ======================
Reset        Domain      Synchronization                       Minimum length
===========  ==========  ====================================  ======================
``rst_n``    clk         assertion and release synchronized    120 ns (16 clk cycles,
                         (three clk stages)                    6 pclk cycles)
``presetn``  pclk        asserted asynchronously, released     80 ns (4 pclk cycles,
                         through two pclk stages               10 clk cycles)
``trst_n``   tck         direct, no synchronizer               200 ns (4 tck cycles)
===========  ==========  ====================================  ======================

3.1 Core reset
--------------

``rst_n`` passes a three-stage chain clocked by ``clk``. The second stage
(``mem_enable``) blocks every macro enable at its pin register, and the
third stage clears the rest of the domain one cycle later through the
flip-flops' asynchronous reset pins. An APB window write that is at the
macro when ``rst_n`` falls therefore completes or never starts, and no
macro sees its address change while its enable is high. Reset takes effect
three ``clk`` edges after ``rst_n`` falls and ends three edges after it
rises. In scan mode both outputs follow ``rst_n`` directly, so that the
tester controls the reset.

A core reset alone clears the sequencer, every datapath unit, the target
list pointers, the output skid buffer (``tgt_valid`` falls), the register
file and the MBIST controller. With the MBIST bit still set, March C-
starts again once the reset ends. Macro contents are kept, the window
included. The TAP is not affected.

The pclk side of the APB bridge sees the reset through a synchronizer
within three ``pclk`` cycles. An access that the core served just before
the reset acted can be completed by its acknowledge during the reset, and
a register write so completed is then cleared by the reset. An access that
the core had not yet served, or whose acknowledge the reset cut, is served
after the reset ends, with its own data, and stands. A window write stands
in every case, because the window keeps its contents. An access that
starts while the reset is visible completes with ``apb_pslverr`` and no
effect. The 6 pclk cycles of the minimum length make the reset visible to
the pclk side in every phase.

3.2 APB reset
-------------

``presetn`` clears the pclk side of the bridge: ``apb_pready`` and ``irq``
fall at once, and the request line falls. A request that was already with
the clk side completes there with full effect, and the pclk side issues no
new request until it sees the acknowledge low. The outcome of an access
whose setup phase falls while ``presetn`` is still being synchronized is
given in the interface specification (Mimetite-RSP interface, section 4.3).

3.3 TAP reset
-------------

``trst_n`` resets the TAP controller to Test-Logic-Reset, the instruction
register to IDCODE, and the scan-mode and MBIST bits to 0 at once, with no
clock, and ``tdo`` is 0 from then on. The TAP follows ``tms`` from the first
rising edge of ``tck`` after ``trst_n`` rises. The instruction register and
the two bits change on falling ``tck`` edges (in Update-IR, Update-DR and
Test-Logic-Reset), so their reset is released by a stage that ``trst_n``
clears and the next rising edge sets, half a period ahead of the falling
edge at which ``trst_n`` itself may rise. ``trst_n`` must be driven low at chip power-up,
because the test-mode bits live in the TAP. Clearing the MBIST bit stops a
running MBIST as in section 6.4.

4. Data path
============

4.1 Input
---------

A sample word carries both channels of one ramp step. Channel 0 is in the
upper half (I in bits 63:48, Q in bits 47:32), channel 1 in the lower half
(I in bits 31:16, Q in bits 15:0). All components are two's complement.
``smp_tag[0]`` selects the ramp (0 = A, 1 = B), and ``smp_tag[1]`` marks
the first step of a measurement.

While the control bit ``RUN`` is set and the buffers are free, a word with
``smp_tag[1]`` opens a measurement. It is step 0 of its ramp, and the step
counters of both ramps restart. Every further word of a ramp takes the next
step n of that ramp. Each component x is windowed with the unsigned 16-bit
coefficient w, where w = window[n] for n < 256 and w = window[511 - n]
above::

    x_w = (x * w + 2^15) >>> 16

The result always fits 16 bits. One multiplier serves the four components,
so words must be at least 4 ``clk`` cycles apart. The windowed word of each
channel, {I_w, Q_w}, is written to that channel's buffer of the ramp at
point address p = bitrev9(n). When both ramps hold 512 words, the FFT
starts.

4.2 Spectrum buffers
--------------------

Each of the four buffers (ch0a, ch1a, ch0b, ch1b) holds 512 complex words
(I in bits 31:16, Q in bits 15:0) in two 256x32 banks. Point p is stored in
bank parity(p) (the XOR of its nine bits; 0 = even bank) at row p[8:1]. The
two operands of a radix-2 butterfly differ in exactly one address bit, so
they always lie in different banks. Port A of each bank reads and port B
writes. Both are registered at the macro pins, so a read requested in
cycle n returns its word in a register in cycle n + 3, and a write
requested in cycle n changes the macro at the end of cycle n + 1.

4.3 FFT
-------

The FFT is a 512-point radix-2 decimation-in-time transform. The input is
stored in bit-reversed order, and the spectrum comes out in natural order,
bin k at point k. Stage s (0 to 8) has butterflies of span h = 2^s; for
group g and j in 0 to h - 1 the operands are top = g * 2h + j and
bot = top + h, with twiddle index k = j * 2^(8 - s).

The twiddle ROM holds, for k = 0 to 255::

    wr[k] = floor(32767 * cos(2 pi k / 512) + 0.5)
    wi[k] = -floor(32767 * sin(2 pi k / 512) + 0.5)

A butterfly on operands a and b computes, with exact integer products::

    pr = br * wr - bi * wi          tr = (pr + 2^14) >>> 15
    pi = br * wi + bi * wr          ti = (pi + 2^14) >>> 15
    top' = a + t                    bot' = a - t

on each component. If bit s of the working scale schedule is set, each
result v becomes (v + 1) >>> 1. Every result is then saturated to 16 bits,
and a saturation sets the sticky status bit ``FFT_OVERFLOW``. The reset
schedule 0x1FF halves every stage, so the output is the transform divided
by 512. No result then saturates while every windowed word has a magnitude
sqrt(I^2 + Q^2) of at most 32,750, because a halved stage raises the
largest magnitude by little more than one unit of rounding.

Each butterfly unit processes one ramp and alternates between its two
channel buffers stage by stage (ch0 stage 0, ch1 stage 0, ch0 stage 1 and
so on), one butterfly per cycle. A buffer's next stage therefore starts 256
cycles after its last read, and the write-backs of at most 12 cycles have
always landed. At U = 1 the one unit runs the four buffers in the order
ch0a, ch1a, ch0b, ch1b in every stage. Both units of U = 2 run in lockstep
from one address generator and one twiddle ROM.

4.4 CFAR
--------

Each detector works on the two channels of its ramp. For bin k the
magnitude of a word z = {I, Q} is::

    mag(z) = max(|I|, |Q|) + (min(|I|, |Q|) >> 1)

and the cell value is M[k] = mag(X0[k]) + mag(X1[k]) (17 bits). The
reference sum S[k] adds the 16 cells on each side beyond 2 guard cells,
M[k - 18] to M[k - 3] and M[k + 3] to M[k + 18], with indices modulo 512.
Bin k is a peak when all of the following hold, with the working values of
``CFAR_FACTOR`` (F, in steps of 1/8) and ``CFAR_FLOOR``:

* 8 * M[k] > F * (S[k] >> 5)
* M[k] >= CFAR_FLOOR
* M[k] > M[k - 1] and M[k] >= M[k + 1] (indices modulo 512)

The detector reads bins in the order 494 to 511, 0 to 511, 0 to 17 (548
reads), so that every circular window is complete and peaks are found in
bin order 0 to 511. It writes each peak to its ramp's peak list as
{38'b0, M[k], k}. The first 64 peaks in bin order are kept; a 65th sets the
sticky bit ``PEAKS_A_OVERFLOW`` or ``PEAKS_B_OVERFLOW`` and is dropped.

4.5 Pairing
-----------

Each peak is used in at most one pair, so a measurement has at most 64
targets. Pairing runs two passes over the lists:

1. Equal bins. Every bin present in both lists forms a pair, in ascending
   bin order.
2. Neighbours. Each A peak that pass 1 left unpaired, in ascending bin
   order, pairs with an unpaired B peak at bin (a - 1) mod 512 if one
   exists, else with an unpaired B peak at (a + 1) mod 512 if one exists.

Bins 511 and 0 are therefore neighbours. Targets are numbered in pair order,
pass 1 first. For each pair (a, b) the unit reads X0a[a], X1a[a], X0b[b] and
X1b[b] from the four buffers and hands them, with a and b, to the CORDIC.

4.6 CORDIC
----------

Two phase differences are formed from each pair with exact products::

    z_ab = X0a * conj(X0b) + X1a * conj(X1b)      (ramp A to ramp B)
    z_ch = X0a * conj(X1a) + X0b * conj(X1b)      (channel 0 to channel 1)

Each is a 34-bit complex value (re, im). It is normalized by the smallest
shift s >= 0 for which re >>> s and im >>> s both lie in [-2^21, 2^21 - 1],
giving (x, y). Angles are signed 16-bit binary angles, where 0x8000 is -pi
and arithmetic wraps modulo 2^16. The vectoring CORDIC starts with
(x, y, z) = (x, y, 0), or (-x, -y, 2^15) when x < 0, and then makes one
micro-rotation per cycle for i = 0 to 15::

    y >= 0:  x' = x + (y >>> i),  y' = y - (x >>> i),  z' = z + T[i]
    y <  0:  x' = x - (y >>> i),  y' = y + (x >>> i),  z' = z - T[i]

with T[i] = floor(atan(2^-i) * 2^15 / pi + 0.5). The final z is the angle,
``phase_ab`` for z_ab and ``phase_ch`` for z_ch.

4.7 Solver
----------

The half-bin position uses both peaks. With d = (b - a) mod 512 taken as
-1, 0 or +1 (511 is -1), h = 2a + d, and hs = h for h < 512, h - 1024
otherwise. With the working solver constants and the angles ``phase_ab``
and ``phase_ch``, all taken as signed 16-bit values, and saturation to
signed 16 bits::

    range    = sat16((RANGE_BIN * hs + RANGE_PHASE * phase_ab) >>> 12)
    velocity = sat16((VELOCITY_BIN * hs + VELOCITY_PHASE * phase_ab) >>> 12)
    azimuth  = sat16((AZIMUTH_GAIN * phase_ch) >>> 14)

The target word is {range, velocity, azimuth, a[8:0], index[5:0], last},
where index counts the targets of the measurement from 0 and last marks its
final target (Mimetite-RSP interface, section 3.2).

4.8 Target list and output
--------------------------

The solver writes each target word into the 64-entry target list, which is
a FIFO to the output. The list macro has one port. The solver's write wins
a collision, and the output's read is retried in the next cycle. The output
is a two-entry skid buffer: ``tgt_valid`` and ``tgt_data`` come straight
from flip-flops, and ``tgt_ready`` drives only the load enables and select
of those registers in the same cycle, so a word is never presented twice or
withdrawn. When the list is full the solver waits, and pairing waits behind
it.

5. Pipeline and latency
=======================

5.1 Butterfly path
------------------

The path from bank read address to write-back is at most 12 cycles, which
the stage hand-over of section 4.3 and the latency budget rely on. Nine
cycles are built, from the read request register to the write pin
register, and three are kept for wire stages that placement may call for.
The table gives the built stages.

=====  ==============================================================
Cycle  Work
=====  ==============================================================
0      read request register in the address generator
1      read address at the macro pin register
2      macro access
3      read data pin register
4      operand select (even or odd bank is the top operand), Booth
       recoding of the twiddle
5      Booth partial products and carry-save tree
6      carry-propagate add of the products
7      rounding with the scale increment folded in, bank routing
8      add or subtract, halve, saturate, write data register
9      write data and address at the macro pin register
=====  ==============================================================

5.2 Latency budget
------------------

The budget from the last sample word to the last target accepted, with
``tgt_ready`` held high, is 9,216 / U + 3,500 cycles: 8,108 at U = 2 and
12,716 at U = 1. The planned use is given below.

==================================================================  ======  ======
Step                                                                U = 2   U = 1
==================================================================  ======  ======
Last sample windowed and written                                    8       8
FFT, 9 stages x 256 butterflies x 2 (4) buffers per unit, drain     4,620   9,228
CFAR, 548 reads and pipeline                                        575     575
First pair out of pairing                                           40      40
64 targets x (2 CORDIC passes of 18 cycles + 2)                     2,432   2,432
Last target through solver, list and output register                20      20
Total                                                               7,695   12,303
Budget                                                              8,108   12,716
==================================================================  ======  ======

The bench's workload run measures the figure ``latency_cycles`` on a full
measurement with 64 paired targets: 7,415 cycles at U = 2 (bench run
``test=workload``). The units' own benches measured 10 cycles for the last
sample, 4,617 cycles for the FFT at U = 2 and 9,225 at U = 1, 557 cycles
for a CFAR pass, and 34 cycles per target through the CORDIC with 12 to
about 150 cycles to the first pair.

5.3 Back-end timing
-------------------

Pairing, CORDIC, solver and target output follow fixed cycle rules, so
with ``tgt_ready`` held high each target word leaves in a cycle that the
two peak lists alone decide. Each pass takes the entries of both lists in
list order, and an entry that the current pass has not yet taken is said
to remain. The table gives the rules, with cycle n the cycle of the event
in the first column.

==================================  ==================================================
Event in cycle n                    Consequence
==================================  ==================================================
Pairing starts                      pass 1 runs from cycle n + 1. Each list that
                                    holds entries requests its last entry in cycle
                                    n + 1, which is not queued
Cycle of pass 1 or pass 2           each list requests its next entry of the pass,
                                    from entry 0 on, in cycle n + 1 if fewer than
                                    four of its entries are queued after the take of
                                    cycle n or were requested in cycles n - 3 to n
Pairing requests a list entry       the entry arrives in cycle n + 3 and is in the
                                    list's four-entry queue from cycle n + 4
Cycle of pass 1                     pass 1 ends if either list has no entry
                                    remaining. Otherwise, once both lists have an
                                    entry queued, the search takes the queue head
                                    with the lower bin, or both heads as a pair
                                    when their bins are equal
Pass 1 ends                         the search has ended from cycle n + 1 if pass 1
                                    paired every entry of A or of B. Otherwise
                                    pass 2 starts in cycle n + 2, or two cycles
                                    after the last entry requested in pass 1
                                    arrives if that is later, with both queues
                                    empty
Cycle of pass 2                     pass 2 ends, and the search has ended from cycle
                                    n + 1, if A has no entry remaining. Otherwise
                                    the search waits until the A head and the A
                                    entry after it are queued, as are the B head
                                    and, if that lies one bin below the A head, the
                                    B entry after it. It then takes the B head if
                                    that lies more than one bin below the A head,
                                    else the A head. No entry is waited for past
                                    the end of its list, nor the B head when B has
                                    none remaining
Search step that forms a pair       the step waits until the cycle in which the
while the found register holds one  found pair moves to the output register
Found pair moves to the output      its four points are read in cycle n + 1,
register                            and it is offered from cycle n + 5 once
                                    the next pair is found or the search has
                                    ended
CORDIC starts a pair (issue step    one product step per cycle up to step 31.
0, with the pair offered, in a      Step 16 waits until the cycle after the rotator
cycle after the one in which the    loads the previous pair's z_ch. The rotator can
rotator loads the previous pair's   take the pair's z_ab from cycle n + 19 and its
z_ab)                               z_ch from cycle n + 35, later by the cycles that
                                    step 16 waits
CORDIC issue step 23, the 24th      the CORDIC takes the offered pair. The found
cycle of the pair's products        pair moves to the output register, and a
                                    stopped search takes its next step in cycle
                                    n + 1
Rotator loads z_ab or z_ch          16 micro-rotations, done in cycle n + 17,
                                    in which it can take the next value
==================================  ==================================================

With dense pairs the rotator sets the pace of 34 cycles per target and the
hand-over step stays hidden. It shows when a stopped search has a long way
to the next pair or to its end. In the scene ``handover`` ramp A holds
peaks at bins 100, 104 and 108 and 31 more at bins 150 to 450, and ramp B
holds peaks at bins 100, 104, 108 and 480. The three pairs stop the search,
which then walks the 31 unpaired A peaks in pass 1 and all 34 in pass 2
before it ends. The second target leaves 34 cycles after the first and the
third 128 cycles after the first. A hand-over in issue step 21 would move
the third target to 126 cycles (bench run ``test=scenes``). The reference
model carries these rules and gives the cycle of every target of each bench
scene, counted from the first target of its measurement.

6. Errors, limits and mode changes
==================================

6.1 Input errors
----------------

Every dropped word adds one to the saturating 16-bit ``DROP_COUNT``, and
its cause sets a sticky status bit. A word that fits more than one row of
the table takes the outcome of the first.

===================================================  ==============================
Word                                                 Outcome
===================================================  ==============================
any word while ``RUN`` is 0, or during MBIST         ignored, not counted
arrives while the FFT, CFAR or pairing holds the     dropped, ``OVERRUN``
buffers, or fewer than 4 cycles after the last
accepted word
``smp_tag[1]``                                       opens a new measurement.
                                                     Discarding an open one sets
                                                     ``EARLY_START``
any other word beyond 512 in its ramp, or with no    dropped, ``EXCESS``
measurement open
===================================================  ==============================

Neither the word that sets ``EARLY_START`` nor the words of the discarded
measurement are added to ``DROP_COUNT``. Clearing ``RUN`` keeps a
measurement being received open. Its words are ignored while ``RUN`` is 0,
and it continues when ``RUN`` is set again.

6.2 Working configuration
-------------------------

The scale schedule, the CFAR factor and floor and the five solver constants
are copied into working registers when a measurement opens. A write during
a measurement applies from the next one, so both channels and both ramps of
a measurement always use one setting.

6.3 Lists
---------

More than 64 peaks in a ramp keeps the first 64 in bin order and sets that
ramp's overflow bit. The target list never loses a target. A stalled
consumer can hold the buffers past the pause, and the next measurement's
words are then dropped as overruns.

6.4 MBIST start and end
-----------------------

Setting the MBIST bit in the TAP aborts the measurement. Within 4 ``clk``
cycles of the bit reaching the core, the sequencer, pipelines and output
read stop, every macro port is idle for at least one cycle before
``BIST_EN`` rises, the peak and target lists are emptied, and the targets
that were in the target list are added to ``DISCARD_COUNT``. A target
already in the output skid buffer stays presented until it is accepted.
``STATUS.MBIST_ABORT`` is set if MBIST starts with ``STATUS.OPEN`` or
``BUSY`` set, or discards a target. ``CTRL.RUN`` is cleared, because MBIST
leaves test patterns in every memory and the window must be loaded again.
Clearing the MBIST bit lowers ``BIST_EN`` after an idle cycle, and function
resumes one idle cycle later. While MBIST runs, every APB window access
completes with ``apb_pslverr`` and no effect, and sample words are ignored.

7. Test
=======

7.1 Scan
--------

Scan flops are swapped in by the flow before the power grid is built and
stitched after global placement into eight chains whose lengths differ by
at most 1%, in placement order. A lockup latch (``sg13g2_dllrq_1``) is
inserted wherever a chain changes clock domain. The stages of a
synchronizer are stitched as one unit, so that a first stage feeds only its
own second stage, and no chain ends on a first stage. Falling-edge flops
head their chains. The TAP state machine, its reset stage, the instruction
register and the scan-mode and MBIST bits are kept out of the chains.

The scan enable is gated inside the block by the scan-mode bit. Each
``scan_out`` is the chain's last flop ANDed with the gated scan enable, so
it is constant in every mode but ``shift``. In scan mode the reset
synchronizers are bypassed, clock gates are opened by the gated scan
enable, and each memory wrapper loads its read register with its write data
XORed with its address and enable pin registers, so that capture observes
the macro inputs and never reads an unknown macro output. The test
protocol holds ``rst_n`` and ``presetn`` high through shift and capture,
because a reset edge would reach the macro pin-register enables within one
capture cycle. The capture constraints hold both by case analysis.

An open gate makes its registers load in every ``clk`` cycle. For a CFAR
detector this matters only between its start and its first cell, 6 cycles
in which the window would otherwise stand still. A gated scan enable high
in those cycles adds the cell values of that time to the reference sum,
and both detectors take the same extra cells, since they share the gated
scan enable (bench run ``test=tap``). Outside a detector pass the window
needs no care, because a start clears the sum and no cell from before it
is used.

7.2 MBIST
---------

MBIST runs March C- on all twelve macros in parallel at 133 MHz through
their BIST ports, with the solid backgrounds all-0 and all-1::

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

A read and the following write of one element take separate cycles, so a
run takes 2,560 cycles plus pipeline, about 19.3 us. A 2P macro is written
through port B and read through port A. The 64-row macros skip addresses
64 to 255. A comparator in each memory wrapper compares the read register
with the expected word. The controller keeps the 12-bit fail vector, the
first failing macro and its address, and reports them through the TAP's
MBIST_STATUS register. Macro indices are listed in section 11.2.

8. Floorplan
============

8.1 Outline
-----------

The width is set by the macros. A row of two buffer banks is
2 x 702.83 + 20 = 1,425.7 um, a list macro is 784.5 um, and a 50 um opening
is kept between them, so the core is 2,260 um wide. The twelve macros take
949,700 um2 (8 x 96,267 + 28,127 + 3 x 50,489). Cells with scan, clock tree
and repair are estimated at 0.75 mm2, so 52% utilization gives a core of
about 3.27 mm2 and a height of about 1,447 um, a ratio of 1.56. After the
first clock tree the cells took 0.873 mm2 (run 04), so 52% calls for a core
of 3.51 mm2 and a height of 1,551 um, a ratio of 1.46. The flow uses that
height from run 09 on. The extra height goes to the south strip, because
the rows and bands are placed from the north edge. The outline is fixed at
RTL freeze from the measured cell area.

Two checks hold the design to the 52% target. The layout check accepts
47 to 57% on the routed layout, so the cell area may miss the estimate by
a fifth either way before the outline must be sized again. The clock
tree, the repairs after placement and the hold buffers add about 2 points
(run 32: 50.4% placed, 52.0% after the ECO), so the floorplan check
in CI holds the placed design to 50% with the same 5 points either way,
45 to 55%.

8.2 Macro placement
-------------------

The buffer banks stand in four rows of two at the west side, with 20 um
between the banks of a row. Each pair of rows faces one logic band, so every
macro of a ramp faces the band that holds its butterfly and CFAR. The
macro pins are on one long edge, so the orientation sets which band a row
serves.

=========================================  =========================  ===========  ==========
Row, from north                            Macros                     Orientation  Pins face
=========================================  =========================  ===========  ==========
1, flush with the north and west edges     ch0a even, odd             R0           south
Band A, about 290 um                       butterfly A, CFAR A
2                                          ch1a even, odd             MX           north
3, 10 um below row 2                       ch0b even, odd             R0           south
Band B, about 290 um                       butterfly B, CFAR B
4                                          ch1b even, odd             MX           north
South strip, about 300 um                  TAP, MBIST, APB,
                                           sequencer, input unit
=========================================  =========================  ===========  ==========

The east column, about 784 um wide, joins the south strip with both bands
through their east ends and carries every bus between them. The 20 um gap
between the banks of a row gives 41 vertical tracks on each of Metal2 and
Metal4, so it carries no planned bus. The bank gaps are given half their
vertical tracks in global routing.

The column's macros are placed from the data flow, north to south, as the
table shows.

=====================================  ===========  ==================  ======================
Macro, from north                      Orientation  Pins face           Written by, read by
=====================================  ===========  ==================  ======================
Peak list A, flush north and east      R0           south               CFAR A, pairing
Peak list B, upright, flush east,      R270         west                CFAR B, pairing
30.9 um above the target list
Target list, 100 um above the south    MX           north               solver, output unit
edge, flush east
=====================================  ===========  ==================  ======================

Peak list B stands against the east edge from two cell rows above the
target list's keep-out up to row 3's height (y = 207 to 991 um), so that
the target list's inputs under it have their antenna diodes beside them
in those two rows, and so that its 342 pins face the
column where CFAR B writes it and pairing reads it. Lying across the
column it divided band B's east end and the column's traffic. Against row
3 it forced the traffic between band A and the south through the 50 um
opening beside rows 2 and 3 (runs 01 and 03), flush east at band B's middle
the global router took 46 column nets straight across it (run 10), and 200
um short of the edge it split CFAR B and the CORDIC, whose paths then ran
round it (run 12, up to 1,778 um). Upright, it takes 74 um of the column's
width with its keep-out, and the column stays open from the south strip to
band A. The target list's pins face north, toward the solver that writes
it. Facing south (runs 10 to 14), every write net ran round the list's
west end, up to 0.25 pF on one net of the solver's adder. The output unit
reads the list from the same side, and only its port nets, which have
4.1 ns of the period, pass round the west end to the south edge. The
units stand in the order of the data flow: CFAR A under list A, pairing
beside rows 2 and 3, CFAR B at band B's east end facing list B, then
CORDIC, solver and output unit above the target list.
FFT control and the twiddle ROM sit between the bands' east ends. The
window macro sits in the south strip under row 4 (R0), beside the input
unit.

8.3 Pins
--------

The hub's signals (219 pins) are on the south edge in the hub's order
(Mimetite-RSP interface, section 2.2), which puts ``clk`` at about 900 um,
under the east half of the buffer stack where most clock sinks are. TAP and
scan pins are on the west edge within the south strip.

9. Clock tree and skew plan
===========================

``clk`` enters at the south edge at about 900 um. The top of its tree is
placed by the clock-tree hook from the macro positions, because the tree
builder sees no macro rows and its own top joined band A's registers to a
driver in band B across rows 2 and 3 (run 12). A trunk of sg13g2_buf_8
stages, at most 250 um apart, runs east along the south strip and up the
opening east of the buffer rows to a hub at band B's height. From the hub
one branch runs to a tap in each of eight zones: the south strip, band B
and band A, each west and east of the rows' east end, the column beside
rows 2 and 3, and the corner east of the rows up to the top of the target
list, so that no zone spans the list. A branch runs up or down the opening and then along
its zone, never across a macro row, and every branch has the same number
of stages, so that the taps see about equal delay. Each zone's sinks hang
on its tap. The tree builder grows a leaf tree under each tap, each clock
gate and the ``pclk`` and ``tck`` ports, and builds nothing above the taps.
A tree buffer that the builder leaves with a macro between itself and
every one of its sinks is moved to the middle of those sinks.

A clock gate whose registers lie in more than one zone is copied, with
the same enable and test enable, for each further zone that holds any of
them, so that no gated tree crosses a macro row.
Each gate stands at the middle of its registers. Hung on its tap's tree, a
gate clocks its registers about 0.5 ns after the ungated ones, since its
own tree is as deep as a tap's and the gate adds its delay. Each gate is
therefore fed from the stage of its zone's branch, or for a deep tree
outside band A from a stage of the root path, that brings the mean arrival
of its registers nearest that of the ungated registers. The choice is
measured, not predicted. A tap whose leaf tree is shallow (the column
beside rows 2 and 3 has 168 sinks) then gets buf_2 stages in front of it,
one at a time and measured, until its registers come within 0.1 ns of the
latest group, and the gates are fed again. A gate fed later moves load on
the branch stages that earlier gates hang on, so every gate is measured
once more at the end and padded where it is still more than 0.1 ns early
(run 26's south-east copies ended 0.3 to 0.4 ns early without this).

Each macro's clock buffer stands outside the edge that holds its clock
pins (the west edge for the upright peak list B) and is fed only from a
tree net driven in the macro's own zone, through a feed buffer
(sg13g2_buf_8) placed beside that net's driver, which drives the long
wire to the macro. The band A macros need an early feed, which only the
upper stages near the middle of the band give; hung there directly, the
wires of four macros loaded band A's tap net, and every register of the
zone came about 0.4 ns after the rest (clk skew 0.86 ns on run 28's routed
layout, 0.41 ns at the tree stage with the feed buffers, run 29). The placement estimate of the
tree differs from the routed one by up to 0.35 ns (run 16), so the ECO
stage measures each lead again with the extracted parasitics and puts a
delay cell in front of a macro clock that leads by more than 0.95 ns, the
one that brings the lead nearest 0.85 ns.

The trees keep the kit's fanout limit of 8 (leaf clusters of 8 at most).
The tree builder's upper stages can exceed it, so any tree stage with more
than 8 children is split after the tree is built into copies on the same
input net (run 22 found two stages of 16).
Macro clock pins are placed about 0.7 ns ahead of their pin registers at
the slow corner. The macro input hold times are 0.85 to 1.05 ns at slow and
0.34 to 0.40 ns at fast, so with balanced clocks each of the 1,340 macro
inputs would need one or two delay cells, about 70% of the hold-buffer
budget. With the early macro clock the pin registers' clock-to-output and
the early arrival cover the hold time, and the macro input setup side,
which has several nanoseconds to spare, absorbs the skew. The read path
gains the 0.7 ns: the slow-corner clock-to-output of 5.25 to 5.55 ns leaves
about 1 ns of slack before the read pin register.

The fast-corner lead is smaller (0.24 to 0.51 ns in the trial of run 14),
below the macro input hold times of 0.34 to 0.40 ns on some macros, so
hold repair does buffer some macro inputs (98 of 577 hold buffers in that
trial). Hold buffers must stay under 8% of the cell area, about 60,000 um2
at the planned 0.75 mm2. After the first complete tree (run 04) the macro clock
pins led their pin registers by 0.64 to 0.82 ns at the slow corner and
0.29 to 0.44 ns at the fast corner, and hold repair used 450 buffers of
7,348 um2, 0.84% of the cell area. With macro inputs needing none, the budget serves the
fast-corner hold of the scan chains, whose shift paths cross the three
domains through lockup latches.

10. Power grid and IR drop
==========================

The grid has Metal1 followpins, horizontal Metal5 straps and vertical
TopMetal1 straps, with the block's power pins on TopMetal1. Metal5 straps
cross the macros' Metal4 supply pins (VDD!, VDDARRAY! and VSS!) in a macro
grid. The block draws no TopMetal2, which belongs to the chip, and signals
route on Metal1 to Metal5.

Peak list B stands upright (R270), so its Metal4 supply bars lie
horizontally, along the Metal5 macro straps instead of across them. Each
of its 200 bars is covered by a Metal5 strap of the bar's net, 2.2 um
wide, with vias along the whole bar, and each strap is tied to every core
TopMetal1 strap of its net that crosses the macro. Flush with the east
core edge, the macro is crossed by the VSS strap at 2,218.38 um and the
VDD strap at 2,256.18 um. Its lower-left corner may lie from x = 2,202.68
to 2,205.56 um at any height, because further west the rows between the
macro and the core edge get no TopMetal1 strap. The grid script stops if
any bar of a turned macro has no TopMetal1 via. The straps leave 3.4 um
gaps of every 5.62 um for Metal5 signal routes across the macro.

The chip feeds each rail through six taps from its TopMetal2 straps, in a
3 x 2 array at 1/6, 1/2 and 5/6 of the core width and 1/4 and 3/4 of its
height. Static drop must stay within 2% per rail at 1.25 times the FFT-phase
power. Drop is linear in current, so the limit is 1.6% (19.2 mV at 1.2 V)
at the FFT-phase power itself, measured on the workload run between the
figures ``fft_start_ns`` and ``fft_end_ns``. The FFT-phase current is
estimated at 50 to 85 mA, about 32 mW of it in the eight buffers.

11. Unit interfaces
===================

11.1 Distribution
-----------------

``rsp_reset_sync`` gives ``mem_enable`` and the core reset of section 3.1.
The TAP gives ``scan_mode`` and ``mbist_bit``, and the top forms
``scan_en_gated = scan_en & scan_mode``, which drives the clock gates' test
enable and gates ``scan_out``. The sequencer gives ``phase`` (INPUT, FFT,
DETECT, PAIR) and ``abort``. Units clear their state machines and pipeline
valid bits synchronously while ``abort`` is high.

11.2 Memory wrappers
--------------------

The twelve wrappers are instantiated in the top under the names below, and
the floorplan finds their macros by these names. A functional request
(enable, address, data) is presented in cycle n from a register of the
client and registered at the macro pins; read data is in the wrapper's read
register in cycle n + 3. BIST commands (``bist_rd``, ``bist_wr``,
``bist_addr``, ``bist_data``) are applied to the macro directly in cycle n,
and ``bist_compare`` with ``bist_expect`` in cycle n + 2 compares the read
register; ``bist_fail`` is combinational from it.

=====  =========================  ==============================  ============
Index  Instance                   Wrapper                         Role
=====  =========================  ==============================  ============
0      ``u_mem_ch0a_even``        ``rsp_sram_2p_256x32``          buffer ch0a
1      ``u_mem_ch0a_odd``         ``rsp_sram_2p_256x32``          buffer ch0a
2      ``u_mem_ch1a_even``        ``rsp_sram_2p_256x32``          buffer ch1a
3      ``u_mem_ch1a_odd``         ``rsp_sram_2p_256x32``          buffer ch1a
4      ``u_mem_ch0b_even``        ``rsp_sram_2p_256x32``          buffer ch0b
5      ``u_mem_ch0b_odd``         ``rsp_sram_2p_256x32``          buffer ch0b
6      ``u_mem_ch1b_even``        ``rsp_sram_2p_256x32``          buffer ch1b
7      ``u_mem_ch1b_odd``         ``rsp_sram_2p_256x32``          buffer ch1b
8      ``u_mem_window``           ``rsp_sram_1p_256x16``          window
9      ``u_mem_peaks_a``          ``rsp_sram_1p_64x64``           peak list A
10     ``u_mem_peaks_b``          ``rsp_sram_1p_64x64``           peak list B
11     ``u_mem_targets``          ``rsp_sram_1p_64x64``           target list
=====  =========================  ==============================  ============

11.3 Buffer ports
-----------------

One ``rsp_buffer_port`` per buffer (``u_port_ch0a`` and so on) selects the
client of its two banks by phase: the input unit's point writes in INPUT,
the butterfly's row reads and writes on both banks in FFT, CFAR point reads
in DETECT and pairing point reads in PAIR. A point read in cycle n returns
the word in cycle n + 3, selected from the bank that holds the point.

11.4 Crossings
--------------

=====================  ==========  ==========  ====================================
Signal                 From        To          Scheme
=====================  ==========  ==========  ====================================
APB request            pclk        clk         four-phase, ``rsp_sync``
APB address, data      pclk        clk         held, qualified by the request
APB acknowledge        clk         pclk        four-phase, ``rsp_sync``
APB read data, error   clk         pclk        held, qualified by the acknowledge
core reset visible     clk         pclk        ``rsp_sync``
interrupt              clk         pclk        ``rsp_sync`` of the level
MBIST bit              tck         clk         ``rsp_sync``
MBIST done, running    clk         tck         ``rsp_sync``
MBIST result           clk         tck         held, qualified by done
scan-mode bit          tck         all         static in every mode
=====================  ==========  ==========  ====================================

12. Sign-off
============

Sign-off runs the installed ``signoff`` command on
``signoff/mimetite_rsp.toml``, which includes the specification's limits in
``signoff/mimetite_rsp.limits.toml``. The project's own scripts measure
utilization, chain lengths and lockup latches, hold-buffer area, clock skew
and insertion delay, the MBIST and scan simulations on the final netlist,
and a four-state reset simulation. The own antenna check runs the kit's
antenna deck on the layout GDS with a driver or diode counted only from
the layer that joins it to a net, and fails on a cumulative metal ratio
above 220 (limit 200) or on any other antenna rule over its limit. The
sign-off antenna check cannot see these nets, because it sees each SRAM
only through its LEF, not the metal and gates inside it.

Every SRAM input, and every gate that an SRAM output drives, has an
antenna diode on its net within 25 um of its pin, from the centre of the
pin to the centre of the diode's pin (Manhattan); the layout check
(``check-layout``) fails on any that has not. The SRAM inputs' diodes
take the free sites nearest to their pins before global placement and
stay there (FIRM). After the global route's repairs, and in each ECO
round, a diode that a repair buffer split from its pin goes back onto the
pin's net, and the gates behind SRAM outputs get theirs on the free site
nearest to them. A macro's 10 um keep-out and the row grid keep each
diode about 11 um or more from its pin, and the diodes of dense pins spread
along the rows, hence the 25 um.

The routed layout is finished by a scripted ECO stage on the routed
database (``flow/scripts/eco.tcl``) of up to three rounds. The first
round works on the final stage's extraction: it moves each tie cell that
lies more than 50 um from a load to the free site nearest its loads,
delays macro clocks that lead by more than 0.95 ns, buffers every pin
that the extraction finds
over its slew or capacitance limit and every macro output above 90% of
either limit, repairs setup, hold and design rules, and routes only the
changed nets and their neighbours, with antenna repair after the route.
The antenna diodes leave their nets during the design-rule repair, whose
fan-out count would take them for loads. Each later round reads the
extraction of the previous round's layout, buffers the pins still over a
limit or a macro output still above 90%, repairs hold, and stops at once
when nothing is left (run 23: round 2 mended 3 macro outputs and one hold
miss, and round 3 found nothing).

13. Power and clock gating
==========================

The supply and IR-drop budgets of the chip are sized from the FFT-phase
power of the workload at typ, which the specification holds to at most
75 mW. Release 1.2 drew 99.8 mW there (run 23). Two thirds of it went to
clocking: 33.5 mW in a clock tree built of sg13g2_buf_16 and 36.0 mW in
the flops, most of which are idle in the FFT phase but took the clock in
every cycle. The block therefore stops the clock of every register bank
while it cannot change, and sizes the tree to its loads.

13.1 Activity by phase
----------------------

A measurement passes through the sequencer's phases in order. The table
gives the units that can change state in each phase. The pause of the
specification is spent in INPUT with no sample words, after the back end
has finished.

============  =================================  ==================================================
Phase         Sequencer state                    Units that change state
============  =================================  ==================================================
Acquisition   INPUT, words arriving              input unit, window wrapper (reads), buffer ports
                                                 and wrappers (point writes), register file
FFT           FFT                                FFT control, butterflies, twiddle ROM, buffer
                                                 ports and wrappers
Back end      DETECT, then PAIR                  CFAR A and B, peak list wrappers, then pairing,
                                                 CORDIC, solver, target list and output unit
Pause         INPUT, no words                    register file (APB accesses) only
============  =================================  ==================================================

Words that arrive outside INPUT are dropped and counted by the input
unit's port stage, and APB accesses reach the register file in every
phase. MBIST runs only under the TAP, with the sequencer held in abort.

13.2 Clock gates
----------------

Every gate is an ``rsp_clock_gate`` with the scan-enable as its test
enable, so that shift passes the clock. Its enable pin is driven directly
by an enable register in the same unit. That register is loaded with the
condition that any register of its bank can take a new value at the next
edge, built from the sequencer's next phase (``phase_next``), its next
abort (``abort_next``) and the unit's own next state. A short hold chain
keeps the gate open for the cycles in which a unit's pipeline settles
after its phase ends. Each enable register resets to 1, so every gate is
open during reset and until the first cycle after it.

The gates are listed in the table below, with the number of flops behind
each in the synthesized netlist and the condition that opens it. Of the
6,357 flops on ``clk``, 4,472 stand behind a gate and 1,885 take the free
clock (run 26).

===========================  =====  ============================================================
Gate                         Flops  Open while
===========================  =====  ============================================================
``u_fft`` butterflies (2)    1,020  FFT busy (existing)
``u_fft`` twiddle ROM        72     FFT busy (existing)
``u_cfar_a``, ``u_cfar_b``   1,302  a cell arrives or the detector starts (existing)
``u_input``                  317    INPUT, and 2 cycles after it while the last word is written
``u_registers``              137    a measurement opens (working copy), or PAIR (result counts)
``u_mbist``                  52     MBIST requested or active, and one cycle after
``u_pairing``                357    PAIR or abort, and 2 cycles after
``u_cordic``                 429    PAIR or abort, and 2 cycles after
``u_solver``                 221    PAIR, abort or a measurement opening, and 2 cycles after
``u_output``                 227    PAIR, abort, or targets still queued for the sink
``u_mem_peaks_a``, ``_b``    200    DETECT, PAIR, abort, a read, or MBIST, and 3 cycles after
``u_mem_targets``            138    the output unit's gate, a read, or MBIST, and 3 cycles after
===========================  =====  ============================================================

The input unit's port registers and drop events, the register file's
configuration bank (written in the first cycle of a synchronized APB
request), the window wrapper and the buffer wrappers' pin registers stay
on the free clock. The buffer wrappers and ports load in every cycle of
the FFT phase, and the configuration bank would save about 0.4 mW.

Each gate is placed as section 9 describes: copied into every zone that
holds any of its registers, and fed from the branch stage that brings its
registers' mean arrival nearest that of the ungated registers, within the
fanout limit of 8.

13.3 Clock tree sizes
---------------------

The tree builder's leaf clusters hold at most 8 registers within 50 um,
about 35 fF with their wire, which sg13g2_buf_4 drives within the clock
slew limit. Leaf buffers are sg13g2_buf_4, the stages above them
sg13g2_buf_4 or sg13g2_buf_8, and each leaf tree is headed by an
sg13g2_buf_8. The trunk keeps its sg13g2_buf_8 stages, which carry the
clock over 250 um each from the hub to the taps. A trial on release 1.2's
placement with buf_2 leaves (run 25) saved a further 1.7 mW but spread the
register arrivals to 0.715 ns at slow against the 0.75 ns skew limit, and
was not taken.

13.4 Result
-----------

Release 1.3 (run 31) draws 66.9 mW in the FFT phase at typ against
release 1.2's 99.8 mW: the flops 24.2 mW (36.0), the clock network 12.7
mW (33.5), the macros 17.6 mW (17.6) and the combinational logic 12.5 mW
(12.7). CORDIC, pairing, solver, output unit and the list wrappers fell
from about 5.8 uW a flop to 0.1 to 0.3 uW. The input unit (1.2 uW a
flop), MBIST (2.4) and the register file (3.2) keep some flops on the
free clock or their gate's tree, and the register file's configuration
bank stays on the free clock. Its clock tree has 2,160 cells with no buf_16
(release 1.2: 1,731, of which 1,396 buf_16) and 68.6 pF of clock-net
capacitance at typ (74.8 pF). The records of runs 24 to 29 and of runs 30
and 31 give the tables by unit and cell and the power of each phase.
