==============================================
Mimetite-RSP radar signal processor: interface
==============================================

1. Overview
===========

Mimetite-RSP connects to the radar hub over four interfaces on its south
edge (samples, targets, APB3 and interrupt, with clocks and resets) and to
the test pads over the TAP and scan pins on its west edge. This document
states what is seen at the ports and registers. The processing itself is
given in the plan (Mimetite-RSP radar signal processor: plan, section 4).

2. Ports
========

2.1 Port list
-------------

All inputs and outputs are timed against the clock of their interface, with
the budgets below counted from the mean clock arrival at the port
registers.

==================  ===  ======  =====  ========  =======================================
Port                Dir  Width   Clock  I/O (ns)  Function
==================  ===  ======  =====  ========  =======================================
``clk``             in   1              (7.5)     core clock, 133 MHz
``rst_n``           in   1       clk    async     core reset, active low
``smp_valid``       in   1       clk    3.0       sample word valid
``smp_tag``         in   2       clk    3.0       [0] ramp (0 = A, 1 = B), [1] first step
``smp_data``        in   64      clk    3.0       sample word
``tgt_valid``       out  1       clk    3.4       target word valid
``tgt_data``        out  64      clk    3.4       target word
``tgt_ready``       in   1       clk    3.4       target word accepted
``pclk``            in   1              (20)      APB clock, 50 MHz
``presetn``         in   1       pclk   async     APB reset, active low
``apb_psel``        in   1       pclk   9.0       APB select
``apb_penable``     in   1       pclk   9.0       APB enable
``apb_pwrite``      in   1       pclk   9.0       APB write
``apb_paddr``       in   12      pclk   9.0       APB byte address
``apb_pwdata``      in   32      pclk   9.0       APB write data
``apb_prdata``      out  32      pclk   9.0       APB read data
``apb_pready``      out  1       pclk   9.0       APB ready
``apb_pslverr``     out  1       pclk   9.0       APB error
``irq``             out  1       pclk   9.0       interrupt, level, active high
``tck``             in   1              (50)      test clock, 20 MHz
``trst_n``          in   1       tck    25        TAP reset, active low
``tms``             in   1       tck    25        TAP mode select
``tdi``             in   1       tck    25        TAP data in
``tdo``             out  1       tck    25        TAP data out, from the falling edge
``scan_en``         in   1       shift  18        scan enable
``scan_in``         in   8       shift  18        scan chain inputs
``scan_out``        out  8       shift  18        scan chain outputs
==================  ===  ======  =====  ========  =======================================

``tdo`` changes on the falling edge of ``tck``, and its budget counts from
that edge. ``tdo`` is driven at all times and is 0 outside Shift-IR and
Shift-DR. ``scan_out`` is 0 whenever the gated scan enable is 0.

2.2 Pin order
-------------

The south edge carries 219 pins, from west to east, in the hub's order
below. Buses run from bit 0 in the west.

=====  ===============================================
Order  Pins
=====  ===============================================
1      ``apb_prdata[0:31]``
2      ``apb_pready``, ``apb_pslverr``, ``irq``
3      ``apb_psel``, ``apb_penable``, ``apb_pwrite``
4      ``apb_paddr[0:11]``
5      ``apb_pwdata[0:31]``
6      ``pclk``, ``presetn``
7      ``clk``, ``rst_n``
8      ``smp_valid``, ``smp_tag[0:1]``, ``smp_data[0:63]``
9      ``tgt_ready``, ``tgt_valid``, ``tgt_data[0:63]``
=====  ===============================================

The west edge carries, from south to north, ``trst_n``, ``tck``, ``tms``,
``tdi``, ``tdo``, ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` in
pairs for i = 0 to 7.

3. Streams
==========

3.1 Sample stream
-----------------

A word is taken in the cycle in which ``smp_valid`` is high. There is no
back-pressure. Words must be at least 4 ``clk`` cycles apart, and the hub
sends one per microsecond. The word format is given in the plan, section
4.1, and the outcome of each kind of dropped word in section 6.1.

3.2 Target stream
-----------------

A word is transferred in each cycle in which ``tgt_valid`` and
``tgt_ready`` are both high. Once ``tgt_valid`` is high, it and
``tgt_data`` hold until the transfer. Words leave in target order. With
``tgt_ready`` held high, the cycle of each word after the first word of its
measurement follows from the two peak lists, including the CORDIC taking a
pair in the 24th cycle of its products (plan, section 5.3).

=======  ==========  ================================================
Bits     Field       Meaning
=======  ==========  ================================================
63:48    range       signed, solver units (plan, section 4.7)
47:32    velocity    signed, solver units
31:16    azimuth     signed, solver units
15:7     bin         ramp A peak bin, 0 to 511
6:1      index       target number in the measurement, from 0
0        last        1 on the final target of the measurement
=======  ==========  ================================================

4. Registers
============

4.1 Register map
----------------

Registers are 32 bits wide at word addresses. Reserved bits read 0 and
ignore writes. An address outside the map, or with ``apb_paddr[1:0]`` not
0, completes with ``apb_pslverr`` and no effect. No register has a read
side effect, and every write can be repeated with the same outcome.

=======  ==================  ======  ==========  ===========================================
Offset   Name                Access  Reset       Contents
=======  ==================  ======  ==========  ===========================================
0x000    ``ID``              RO      0x4D525350  block identifier
0x004    ``CTRL``            RW      0x0         [0] RUN: accept measurements
0x008    ``STATUS``          W1C/RO  0x0         sticky bits [7:0], state bits [17:16]
0x00C    ``IRQ_ENABLE``      RW      0x0         [7:0] one enable per sticky bit
0x010    ``DROP_COUNT``      RO      0x0         [15:0] dropped words, saturating;
                                                 a write clears it
0x014    ``TARGET_COUNT``    RO      0x0         [6:0] targets of the last measurement
0x018    ``DISCARD_COUNT``   RO      0x0         [15:0] targets discarded by MBIST,
                                                 saturating; a write clears it
0x01C    ``MEAS_COUNT``      RO      0x0         [15:0] completed measurements, wrapping
0x020    ``SCALE``           RW      0x1FF       [8:0] FFT stage scale schedule
0x024    ``CFAR_FACTOR``     RW      0x30        [7:0] threshold factor, 1/8 steps
0x028    ``CFAR_FLOOR``      RW      0x100       [16:0] minimum cell value
0x02C    ``RANGE_BIN``       RW      0x0         [15:0] signed solver constant
0x030    ``RANGE_PHASE``     RW      0x0         [15:0] signed solver constant
0x034    ``VELOCITY_BIN``    RW      0x0         [15:0] signed solver constant
0x038    ``VELOCITY_PHASE``  RW      0x0         [15:0] signed solver constant
0x03C    ``AZIMUTH_GAIN``    RW      0x0         [15:0] signed solver constant
0x400    ``WINDOW[n]``       RW      (memory)    [15:0] window coefficient n at
-0x7FC                                           0x400 + 4n, n = 0 to 255
=======  ==================  ======  ==========  ===========================================

4.2 Status
----------

The sticky bits are set by hardware and cleared by writing 1. A set and a
clear of one bit in the same cycle leave it set.

=====  ====================  ======================================================
Bit    Name                  Set when
=====  ====================  ======================================================
0      ``DONE``              a measurement's last target is in the target list, or
                             a measurement ends with no target
1      ``OVERRUN``           a word is dropped while the buffers are busy or too
                             early
2      ``EARLY_START``       a measurement start discards a partial measurement
3      ``EXCESS``            a word is dropped beyond 512 in its ramp or with no
                             measurement open
4      ``FFT_OVERFLOW``      an FFT result saturates
5      ``PEAKS_A_OVERFLOW``  ramp A has more than 64 peaks
6      ``PEAKS_B_OVERFLOW``  ramp B has more than 64 peaks
7      ``MBIST_ABORT``       MBIST starts with ``OPEN`` or ``BUSY`` set, or
                             discards a target
16     ``BUSY``              (state) the FFT, CFAR or pairing holds the buffers
17     ``OPEN``              (state) a measurement is being received
=====  ====================  ======================================================

``irq`` is high while any sticky bit is set whose ``IRQ_ENABLE`` bit is
set. It follows the status through a ``pclk`` synchronizer, 2 to 3 ``pclk``
cycles after the change in the core.

4.3 Access timing
-----------------

An access has the usual APB3 setup and access phases. ``apb_pready`` rises
in the access phase after the request has crossed to ``clk``, been served
and been acknowledged. Counted in ``pclk`` cycles from the first cycle with
``apb_penable`` high to the cycle with ``apb_pready`` high, both counted, a
register access, a window write or a window read refused during MBIST takes
4 or 5 cycles, and a served window read 5 or 6. These bounds hold at every
phase of ``clk`` against ``pclk`` and include a window access that meets an
input-unit read. An access whose setup phase directly follows the previous
access's ``apb_pready`` cycle (``apb_psel`` held high) can take up to two
cycles more, and one that follows it after a single idle cycle up to one
more, because the previous handshake must first return to zero.

An access whose setup phase falls while the core reset is visible completes
with ``apb_pslverr`` in the first cycle with ``apb_penable`` high. An access
whose setup phase falls while ``presetn`` is still being synchronized waits
with ``apb_pready`` low and starts at the fifth rising ``pclk`` edge after
``presetn`` rises. It is then served, or completes with ``apb_pslverr`` if
the core reset is visible. A register write takes effect in the core before
``apb_pready`` rises, and a read returns the value of the core cycle in
which it was served.

4.4 Where requests meet
-----------------------

The table gives the outcome wherever two requests can meet on one address
or resource.

===============================  ==================================================
Requests                         Outcome
===============================  ==================================================
APB window access and input      the input unit wins; the APB access is served in
unit window read                 the next free cycle, at most one ``pclk`` cycle
                                 later
APB window access during MBIST   completes with ``apb_pslverr``, no effect
Any APB access while the core    completes with ``apb_pslverr``, no effect
is in reset
Solver write and output read     the solver's write wins; the read is retried in
on the target list               the next cycle
Sticky bit set and W1C clear     the bit stays set
in one cycle
DROP_COUNT or DISCARD_COUNT      the clear wins; the event of that cycle is lost
increment and clear in one
cycle
Configuration write during a     takes effect from the next measurement
measurement
MBIST bit set during a           the measurement is aborted (plan, section 6.4)
measurement
MBIST bit and scan-mode bit      scan mode has priority and holds the MBIST
both set                         controller idle. Clearing the scan-mode bit with
                                 the MBIST bit still set aborts any measurement
                                 and starts March C-
TAP and APB                      independent; neither resource is shared
===============================  ==================================================

5. TAP
======

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 0b0001. Test-Logic-Reset, entered by ``trst_n`` or by five ``tck``
cycles with ``tms`` high, selects IDCODE and clears the MBIST and scan-mode
bits.

===========  ======  =====  ========================================================
Instruction  Code    DR     Function
===========  ======  =====  ========================================================
IDCODE       0b0001  32     0x14D52001
MBIST_CTRL   0b1000  1      the MBIST bit: Update-DR sets or clears it, Capture-DR
                            loads its value
MBIST_STAT   0b1001  32     MBIST status, read only
SCAN_MODE    0b1010  1      the scan-mode bit, as MBIST_CTRL
BYPASS       0b1111  1      bypass; every other code also selects BYPASS
===========  ======  =====  ========================================================

MBIST_STAT captures the fields below. Until ``done`` is 1, only
``running`` and ``done`` are captured and the other bits read 0.

=======  =================  ====================================================
Bits     Field              Meaning
=======  =================  ====================================================
0        done               March C- has finished since the MBIST bit was set
1        fail               some macro failed
13:2     fail vector        one bit per macro (plan, section 11.2)
17:14    first macro        index of the first failing macro (lowest index in
                            the first failing cycle)
25:18    first address      row address of that failure
26       running            March C- is running
=======  =================  ====================================================

The MBIST bit reaches the controller through a two-stage ``clk``
synchronizer, at the second ``clk`` edge after the Update-DR that changes
it. ``running`` rises with ``BIST_EN`` at the fifth ``clk`` edge after a set
bit has reached the controller, so at the seventh edge after Update-DR. It
falls at the first ``clk`` edge after a cleared bit has reached the
controller, in every state of the run, so at the third edge after Update-DR.
At the end of March C- it falls in the edge that sets ``done``. A bit
cleared between the fifth and sixth edge after the Update-DR that set it
raises ``running`` for one edge, and one cleared earlier never raises it.
``running`` and ``done`` reach MBIST_STAT through a two-stage ``tck``
synchronizer, so a Capture-DR shows a change from the third rising ``tck``
edge after it.
