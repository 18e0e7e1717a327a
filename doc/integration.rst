======================================================
Mimetite-RSP radar signal processor: integration notes
======================================================

1. Block
========

Mimetite-RSP is delivered to the chip top as a hard block, the flat level
``mimetite_rsp`` in IHP SG13G2 with twelve SRAM macros of the kit. It is
clocked by the hub at 133 MHz (``clk``) and 50 MHz (``pclk``) and by the
test pads at 20 MHz (``tck``). The ports and registers are given in the
interface specification, and the processing in the plan.

Every figure in this document comes from run 32, whose ECO database is the
layout of release 1.4 and the one the views are written from. Section 2.4
alone gives run 34, which adds antenna diodes beside the SRAM pins, stands
peak list B 10.9 um higher and is the layout that the project builds after
release 1.4. Run 32 is
one build from an empty build folder through the ECO stage, followed by
the sign-off and the own checks on the same build (section 7.2). The
floorplan, outline, signal pins and supply straps are those of release
1.2 (run 23), and the clock gating and tree of release 1.3. The block is
not signed off: the testbench's mutant score stays under its bar, and
the release run of the sign-off tool was not made on run 32 (section
7.2). Figures that rest on the SRAM macros as black boxes
are marked *(black box)*, and those that rest on typical-only data are
marked *(typical only)*. The typical-only data are the power, taken at the
typical corner alone, and the parasitics, because the kit's extraction
rules are nominal and the slow and fast corners scale their capacitance by
1.12 and 0.88.

2. Outline and pins
===================

2.1 Outline
-----------

The table gives the outline as the run 32 database holds it, with the
origin at the lower-left corner of the die.

=====================  ==========================================
Item                   Value
=====================  ==========================================
Die                    2,280.16 x 1,573.68 um, 3,588,242 um2
Core                   x = 10.08 to 2,269.92 um,
                       y = 11.34 to 1,561.14 um, 3,502,300 um2
Signal routing         Metal1 to Metal5
Supply                 TopMetal1 (pins), Metal5 and Metal1 inside
TopMetal2, TopVia2     none drawn
Cell utilization       52.7% of the core
=====================  ==========================================

TopMetal2 over the block belongs to the chip. The merged GDS of run 32
holds no shape on TopMetal2 or TopVia2.

2.2 Signal pins
---------------

Signal pins lie on two edges only. The north and east edges carry no pin.
The table gives their layers and positions in the run 32 database, where n
counts the pins of an edge from 1 and each position is a pin's centre.

=====  =====  ======  ===============  ==============================
Edge   Pins   Layer   Pin size (um)    Centre (um)
=====  =====  ======  ===============  ==============================
South  219    Metal2  0.20 x 0.80      x = 41.28 + 10.08 (n - 1),
                                       y = 0.4
West   22     Metal3  0.80 x 0.20      x = 0.4,
                                       y = 20.16 + 10.08 (n - 1)
=====  =====  ======  ===============  ==============================

Every pin touches the die edge. The west pins end at y = 231.84 um, within
the south strip of the floorplan.

2.3 Pin order
-------------

The south edge carries the hub's signals in the hub's order (interface
specification, section 2.2), from west to east, with each bus from bit 0
in the west. The table gives the groups with their first and last pin
centres.

=====  ===============================================  =====  =====================
Order  Pins                                             Count  x (um)
=====  ===============================================  =====  =====================
1      ``apb_prdata[0:31]``                             32     41.28 to 353.76
2      ``apb_pready``, ``apb_pslverr``, ``irq``         3      363.84 to 384.00
3      ``apb_psel``, ``apb_penable``, ``apb_pwrite``    3      394.08 to 414.24
4      ``apb_paddr[0:11]``                              12     424.32 to 535.20
5      ``apb_pwdata[0:31]``                             32     545.28 to 857.76
6      ``pclk``, ``presetn``                            2      867.84, 877.92
7      ``clk``, ``rst_n``                               2      888.00, 898.08
8      ``smp_valid``, ``smp_tag[0:1]``,                 67     908.16 to 1,573.44
       ``smp_data[0:63]``
9      ``tgt_ready``, ``tgt_valid``,                    66     1,583.52 to 2,238.72
       ``tgt_data[0:63]``
=====  ===============================================  =====  =====================

The west edge carries, from south to north, ``trst_n``, ``tck``, ``tms``,
``tdi``, ``tdo`` and ``scan_en`` at n = 1 to 6, then ``scan_in[i]`` and
``scan_out[i]`` in pairs for i = 0 to 7. Section 6.2 gives the positions of
the scan pins.

2.4 Antennas
------------

Every SRAM input, and every gate that an SRAM output drives, has an
antenna diode on its net within 25 um of its pin inside the block,
measured from the centre of the pin to the centre of the diode's pin. In
run 34 the SRAM inputs' diodes stand 11.0 to 20.8 um from their pins and
those of the gates within 20 um. Run 34's GDS passes the kit's antenna
deck with a driver or diode counted only from the layer that joins it to
a net. Two markers stand between the limit of 200 and the allowance of
220, at a cumulative ratio of 201.1 from Metal4 up, beside the inputs of
one gate of the pairing unit. The
block's input pins have no diode inside the block, so in the chip their
ratio also depends on the top's metal on the same net. The LEF abstract
gives each signal pin's gate, diffusion and partial metal areas for the
top's antenna check.

3. Power
========

3.1 Supply pins
---------------

The block's supply pins ``VDD`` and ``VSS`` are its vertical TopMetal1
straps. The table gives them as the run 32 database holds them.

=====================  ==================================================
Item                   Value
=====================  ==================================================
Layer, direction       TopMetal1, vertical
Width, pitch           6.00 um, 75.60 um per rail, rails alternating
Centres, ``VSS``       x = 28.98 + 75.60 k um, k = 0 to 29
Centres, ``VDD``       x = 66.78 + 75.60 k um, k = 0 to 29
Extent                 y = 10.71 to 1,561.77 um, just beyond the core
Shorter pieces         seven, in gaps between macros,
                       ``VDD`` at x = 719.66 and 1,449.26 um,
                       ``VSS`` at x = 726.50 um
=====================  ==================================================

3.2 Taps
--------

The chip feeds each rail from its TopMetal2 straps through six taps, a
3 x 2 array at 1/6, 1/2 and 5/6 of the core width and 1/4 and 3/4 of its
height. Each tap sits on the centre line of the nearest TopMetal1 strap of
its rail, at most 26 um from the array point, and is 6 x 6 um. The chip's
TopMetal2 straps must reach all twelve taps below with TopVia2, because the
block's drop in section 3.3 is measured with its supply applied there and
nowhere else. The taps of both rails lie at y = 398.79 and 1,173.69 um, and
the table gives their x positions.

====================  ==================  ==================
Array point x (um)    ``VDD`` tap x (um)  ``VSS`` tap x (um)
====================  ==================  ==================
386.72                369.18              406.98
1,140.00              1,125.18            1,162.98
1,893.28              1,881.18            1,918.98
====================  ==================  ==================

The block draws no TopMetal2, so all TopMetal2 over it is the chip's, and
the chip's straps keep the kit's TopMetal2 spacing rule (TM2.bR) among
themselves. Lines must be 5.0 um apart wherever one of them is wider than
5.0 um and they run side by side for more than 50 um.

3.3 IR-drop share
-----------------

Static drop from the supply at the cells must stay within 2% per rail at
1.25 times the FFT-phase power. The FFT-phase power of run 32 is 66.6 mW,
about 56 mA per rail at 1.2 V *(typical only)*. It is taken at the typical
corner from the workload run between the figures ``fft_start_ns`` and
``fft_end_ns`` (63,064 to 97,624 ns), with activity from a simulation
without cell delays, so glitch power is left out. The block's drop was
measured with ideal supplies at the six taps of each rail, and since drop
is linear in current it scales by 1.25. The drops of the block and of the
chip's grid add, so the chip's grid may take the rest of the 2% from its
supply to the taps. The table gives the shares.

====  =================  =================  =================  =================
Rail  Block, FFT phase   Block, 1.25 x      Left to the chip,  Worst point in
      (run 32)           (scaled)           1.25 x             the block (um)
====  =================  =================  =================  =================
VDD   0.314%, 3.76 mV    0.392%, 4.70 mV    1.608%, 19.30 mV   864.0, 1,278.1
VSS   0.313%, 3.75 mV    0.391%, 4.69 mV    1.609%, 19.31 mV   876.4, 1,281.1
====  =================  =================  =================  =================

At 1.25 times the FFT-phase power the block draws about 70 mA per rail.
The specification's limit for the block alone is 1.6% at the FFT-phase
power, which is the whole 2% at 1.25 times it. The shares above are
therefore those of the run 32 layout, and a later layout must be measured
again. Release 1.2's layout (run 23) drew 99.8 mW and dropped 0.596% on
VDD and 0.428% on VSS, with its worst points in the south-east; run 32's
worst points lie in band A, among the clock tree's cells beside the FFT
butterflies.

3.4 Supply current by phase
---------------------------

The block's supply current follows the phases of a measurement. The table
gives the power and the current at 1.2 V of each phase of the workload
for the run 32 layout *(typical only)*, from ``make power-phases`` with
the typ extraction. The workload sends a sample word every 4 cycles
(30 ns). At the specification's timing of one word a microsecond the
block draws close to the pause current for most of the acquisition, and
one measurement of 1,124 us takes 28.0 uJ, 25.0 mW on average.

=============================  ========  ========  ========
Phase                          Length    Power     Current
=============================  ========  ========  ========
Acquisition                    30.75 us  30.7 mW   25.6 mA
FFT                            34.56 us  66.4 mW   55.3 mA
Back end, to the last target   20.99 us  39.7 mW   33.0 mA
Pause, block idle              0.83 us   23.1 mW   19.3 mA
=============================  ========  ========  ========

The FFT phase sets the IR-drop budget of section 3.3. Release 1.2's
layout (run 23) drew 57.1, 99.5, 54.7 and 49.5 mW in these phases.

4. Clocks and resets
====================

4.1 Clocks
----------

The three clocks are asynchronous to one another in function, MBIST and
capture, and the block needs no phase or frequency relation between them.
In scan shift the tester drives all three from one source in one phase
(section 6.3). The table gives the clocks and their ports.

=========  ================  ==============  ====================
Clock      Function          Scan shift      Port
=========  ================  ==============  ====================
``clk``    7.5 ns, 133 MHz   40 ns, 25 MHz   south, x = 888.00 um
``pclk``   20 ns, 50 MHz     40 ns, 25 MHz   south, x = 867.84 um
``tck``    50 ns, 20 MHz     40 ns, 25 MHz   west, y = 30.24 um
=========  ================  ==============  ====================

The block is timed with 0.23 ns of setup and 0.05 ns of hold uncertainty
on each clock, which must cover the jitter of the chip's clocks, and with
5% derates early and late on cells and nets.

4.2 Insertion delay and skew
----------------------------

The port budgets of section 5 count from the mean clock arrival at the
block's registers, midway between early and late, so the chip balances the
hub's clocks against these means. The table gives the means from the
sign-off of run 32 and, at slow and fast, the spread of the late arrivals
(with the 5% derate) from the project's layout check of run 32, both on
the extracted parasitics *(typical only)*. The last column gives the
number of registers on port paths and how far they lie from the mean at
most. The typical corner has no layout-check figures.

======  =====================  ==============  ==============  ==============  ==============
Clock   Mean, slow, typ, fast  Late, slow      Late, fast      Skew, slow and  Port registers
        (ns)                   (ns)            (ns)            fast (ns)       at slow (ns)
======  =====================  ==============  ==============  ==============  ==============
clk     2.679, 1.658, 1.090    2.483 to 3.025  0.982 to 1.201  0.542, 0.218    204, 0.159
pclk    0.557, 0.346, 0.230    0.574 to 0.601  0.233 to 0.244  0.027, 0.010    60, 0.016
tck     0.666, 0.412, 0.268    0.686 to 0.747  0.263 to 0.289  0.061, 0.026    17, 0.016
======  =====================  ==============  ==============  ==============  ==============

The ``clk`` skew is within the project's limit of 0.75 ns at both
corners, and every macro clock leads its pin registers by 0.611 to 0.819
ns at slow (band 0.5 to 1.0 ns). Against release 1.3 the ``clk`` mean
arrival at slow is 0.014 ns earlier (2.693 ns in run 31) and the ``tck``
mean 0.185 ns earlier (0.851 ns): the chip's clock balance must take the
new means.

4.3 Resets
----------

Each domain has a separate active-low reset, and each can be applied alone.
``trst_n`` must be driven low at chip power-up, because the scan-mode and
MBIST bits live in the TAP and no other reset clears them. The table gives
each reset's minimum asserted length (plan, section 3), the clock that must
run while it is low, and what the reset does when it is applied alone.

===========  =======  ========  ==============================================================
Reset        Minimum  Clock     Applied alone
===========  =======  ========  ==============================================================
``rst_n``    120 ns   ``clk``   Takes effect three ``clk`` edges after it falls and ends three
                                edges after it rises. Clears the sequencer, the datapath, the
                                target list pointers, the output (``tgt_valid`` falls), the
                                register file and the MBIST controller, and keeps the macro
                                contents. APB accesses that start while it is visible
                                complete with ``apb_pslverr``.
``presetn``  80 ns    ``pclk``  Clears the pclk side of the APB bridge, and ``apb_pready`` and
                                ``irq`` fall at once. A request already with the core
                                completes there, and the core is not reset.
``trst_n``   200 ns   none      Resets the TAP to Test-Logic-Reset, selects IDCODE, clears
                                the scan-mode and MBIST bits, which stops a running MBIST,
                                and holds ``tdo`` at 0, all with ``tck`` stopped.
                                The TAP follows ``tms`` from the first rising ``tck`` edge
                                after release.
===========  =======  ========  ==============================================================

After ``rst_n`` alone the window memory keeps its coefficients, so software
writes the configuration and sets ``CTRL.RUN`` without reloading it.

5. Port timing
==============

Each port budget is the part of its clock's period that the chip takes
outside the block, counted from the mean clock arrival of section 4.2. An
input budget of 0.0 to 3.0 ns means that the chip's data changes at the
pin no earlier than the clock edge and is stable no later than 3.0 ns
after it. An output budget of 0.0 to 3.4 ns means that the chip needs the
data 3.4 ns before the next edge and the block holds it until the edge
itself. The mode constraints set each budget against the clock pin of the
register nearest the mean arrival at each corner. The table gives the
budgets (interface specification, section 2.1).

===============================  ============  ============  ============  ====================
Ports                            Clock         Input (ns)    Output (ns)   Modes
===============================  ============  ============  ============  ====================
``smp_*``                        ``clk``       0.0 to 3.0                  all
``tgt_ready``                    ``clk``       0.0 to 3.4                  all
``tgt_valid``, ``tgt_data``      ``clk``                     0.0 to 3.4    all
``apb_*`` inputs                 ``pclk``      0.0 to 9.0                  all
``apb_*`` outputs, ``irq``       ``pclk``                    0.0 to 9.0    all
``tms``, ``tdi``, ``trst_n``     ``tck``       0.0 to 25.0                 all
``tdo``                          ``tck`` fall                0.0 to 25.0   all
``scan_en``, ``scan_in[1:7]``    ``clk``       0.0 to 18.0                 shift
``scan_in[0]``                   ``tck``       0.0 to 18.0                 shift
``scan_out[0:7]``                ``clk``                     0.0 to 18.0   shift
``scan_in[0:7]``                 ``clk``       0.0 to 3.375                func, mbist, capture
===============================  ============  ============  ============  ====================

In shift the hub's ports keep their budgets against the 40 ns clocks.
``tdo`` changes on the falling edge of ``tck``, and its budget counts from
that edge. A TAP state bit holds ``tdo`` at 0 from ``trst_n`` on, and it
changes only at rising edges where the falling-edge flop already holds 0,
so every mode drops the setup check from that bit to ``tdo``. ``scan_in[0]`` feeds the TAP's falling-edge ``tdo`` flop at the
head of chain 0, so it is timed against ``tck``. In shift ``scan_en`` is
timed to the scan enable of every scan flop and the test enable of every
clock gate, which covers its change between shift and capture. In the
other modes ``scan_en`` is held at 0 by case analysis, the scan inputs are
idle behind the gated scan enable, and ``scan_out`` is held at 0.

The resets have bounds instead of budgets. ``rst_n`` reaches its
synchronizer within 7.5 ns and ``presetn`` within 20 ns in function and
MBIST, both with no removal check. In shift both reach the register reset
pins directly within 40 ns, and in capture both are held high. ``trst_n``
is timed as recovery and removal at the TAP registers within its 25 ns
budget.

The budgets hold for the drivers and loads of the constraints. An
``sg13g2_buf_2`` drives each hub and TAP input, and the scan inputs in
shift, and an ``sg13g2_buf_4`` drives the other inputs, the clocks and
resets among them. Every output drives 20 fF, and ``tdo`` and
``scan_out`` drive 50 fF.

6. Test
=======

6.1 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, and
Capture-IR loads 0b0001. Test-Logic-Reset, entered by ``trst_n`` or by five
``tck`` cycles with ``tms`` high, selects IDCODE and clears the scan-mode and
MBIST bits. The table gives the instructions (interface specification,
section 5).

===========  ======  =====  ==============================================
Instruction  Code    DR     Use
===========  ======  =====  ==============================================
IDCODE       0b0001  32     reads 0x14D52001
MBIST_CTRL   0b1000  1      sets or clears the MBIST bit at Update-DR
MBIST_STAT   0b1001  32     reads the MBIST status (section 6.4)
SCAN_MODE    0b1010  1      sets or clears the scan-mode bit at Update-DR
BYPASS       0b1111  1      bypass, also selected by all other codes
===========  ======  =====  ==============================================

6.2 Scan chains
---------------

The block has eight scan chains of 807 flops, 6,456 in all.
Synthesis keeps every register of the RTL as its own flop, 6,490 in
run 30, so the chains hold 30 flops more than in release 1.2. The TAP
state machine, the stage that releases its falling-edge registers from
``trst_n``, its instruction register and the scan-mode and MBIST bits are
kept out of the chains. Chain 0 begins at the TAP's falling-edge
``tdo`` flop and crosses from ``tck`` to ``pclk`` to ``clk``. A lockup
latch (``sg13g2_dllrq_1``) stands at each change of clock:
``scan_lockup_0_1``, open while ``tck`` is low, after the TAP's data
register, and ``scan_lockup_0_2``, open while ``pclk`` is low, after the
APB bridge. The other chains hold ``clk`` flops only. The table gives the
chains of run 32 with the west-edge positions of ``scan_in[i]`` and
``scan_out[i]`` for chain i.

=====  ==================  ===================  =====  ===========================  =======
Chain  ``scan_in`` y (um)  ``scan_out`` y (um)  Flops  Clocks, in chain order       Lockups
=====  ==================  ===================  =====  ===========================  =======
0      80.64               90.72                807    tck falling, tck, pclk, clk  2
1      100.80              110.88               807    clk                          0
2      120.96              131.04               807    clk                          0
3      141.12              151.20               807    clk                          0
4      161.28              171.36               807    clk                          0
5      181.44              191.52               807    clk                          0
6      201.60              211.68               807    clk                          0
7      221.76              231.84               807    clk                          0
=====  ==================  ===================  =====  ===========================  =======

``scan_en`` is gated inside the block by the scan-mode bit, and each
``scan_out`` is its chain's last flop ANDed with the gated scan enable, so
it reads 0 outside shift. In scan mode each memory wrapper loads its read
register from its write data XORed with its address and enable pin
registers, so capture observes the macro inputs and not an unknown macro
output.

6.3 Scan protocol
-----------------

Scan mode is entered through the TAP with all three clocks running from
the shift source.

1. Drive ``trst_n``, ``rst_n`` and ``presetn`` low for at least their
   minimum lengths, then high.
2. Load SCAN_MODE (0b1010) into the instruction register, shift a 1 into
   its data register, and end in Run-Test/Idle. Update-DR sets the
   scan-mode bit.
3. Stop all three clocks for one cycle and raise ``scan_en`` in it. Then
   shift with ``scan_en`` high. ``clk``, ``pclk`` and ``tck`` run from one
   40 ns source with their rising edges together. ``scan_in`` and
   ``scan_en`` change from 0 to 18 ns after a rising edge (``tms`` and
   ``tdi`` up to 25 ns), which is the window that the shift constraints
   time, and ``scan_out`` is valid from 22 ns after a rising edge until
   the next one.
4. Stop all three clocks for one cycle and lower ``scan_en`` in it. Give
   the capture pulse on ``clk`` with ``pclk`` and ``tck`` stopped, raise
   ``scan_en`` after it, restart ``pclk`` and ``tck`` in the low phase of
   that cycle, and shift again to unload. ``tck`` must not fall within
   40 ns of a change of ``scan_en``, because the falling-edge ``tdo`` flop
   at the head of chain 0 is timed to take it one cycle later.

A bit forced in that window passes the falling-edge ``tdo`` flop at the
head of chain 0 within its cycle, so chain 0 takes one shift cycle less
than it has flops. The table gives what the tester holds through shift
and capture.

===========  ===============  ===============  =============================================
Signal       Shift            Capture          Why
===========  ===============  ===============  =============================================
``rst_n``    1                1                Scan mode bypasses both reset synchronizers,
``presetn``  1                1                so a reset edge would reach the macro
                                               pin-register enables within one cycle.
``trst_n``   1                1                A TAP reset clears the scan-mode bit.
``tms``      0                0                The TAP stays in Run-Test/Idle.
``scan_en``  1                0
Clocks       one 40 ns        capture pulse    The capture constraints time ``clk`` at
             source, one                       7.5 ns, ``pclk`` at 20 ns and ``tck`` at
             phase                             50 ns.
===========  ===============  ===============  =============================================

Run 32's scan check loaded and unloaded all eight chains on the ECO netlist
by this protocol, with one capture pulse on ``clk`` alone and the hub's
inputs idle. Chain 0 returned the pattern after 806 shift cycles and
chains 1 to 7 after 807. A full load takes 807 shift cycles, 32.3 us.

6.4 MBIST
---------

MBIST runs March C- on all twelve macros in parallel on ``clk`` at
133 MHz, in about 19.3 us (plan, section 7.2). ``rst_n`` must be high,
because a core reset clears the MBIST controller, which then starts
March C- again when the reset ends if the MBIST bit is still set (plan,
section 3.1).

1. Load MBIST_CTRL (0b1000) and shift a 1 into its data register. The
   MBIST bit aborts any measurement in progress and clears ``CTRL.RUN``.
2. Load MBIST_STAT (0b1001) and read its 32 bits until ``done`` (bit 0)
   is 1. That read holds the result. Before it only ``done`` and
   ``running`` (bit 26) are captured.
3. Load MBIST_CTRL and shift a 0 to end MBIST. ``BIST_EN`` falls after an
   idle cycle, and function resumes one idle cycle later. The memories
   hold test patterns, so software loads the window (``WINDOW[n]``) again
   and then sets ``CTRL.RUN``.

A failing part shows ``fail`` (bit 1), one bit per failing macro in the
fail vector (bits 13:2), and the index of the first failing macro
(bits 17:14) with its row address (bits 25:18). The macro indices are those
of the plan (section 11.2): 0 to 7 are the buffer banks from
``u_mem_ch0a_even`` to ``u_mem_ch1b_odd``, 8 the window, 9 and 10 peak
lists A and B, and 11 the target list. The table gives the status read by
run 32's MBIST check on the ECO netlist, with the kit's behavioural macro
models and faults forced into them.

==========================  ============  =====================================
Part                        MBIST_STAT    Fields
==========================  ============  =====================================
Clean                       0x00000001    done, no fail
``u_mem_ch0b_odd``, row 90  0x01694083    fail vector 0x020, first macro 5,
bit 7 stuck at 1                          first address 0x5A
All macros, row 42 bit 3    0x00A83FFF    fail vector 0xFFF, first macro 0,
stuck at 0                                first address 0x2A
==========================  ============  =====================================

In that check ``done`` was 1 on the eighth read, 26 us after reset.

7. Views
========

7.1 Hand-off views
------------------

The views are written from the ECO database into
``build/mimetite_rsp/views/`` by ``make views``, which then reads each one
back (``make views-check``, report ``read_back.rpt``). None of them is
committed. The table lists the files.

=============  ========================================  ==========================================
View           File                                      Contents
=============  ========================================  ==========================================
GDS            ``mimetite_rsp.gds``                      merged layout as checked, standard
                                                         cells and SRAM macros, Metal1 to TopMetal1
LEF            ``mimetite_rsp.lef``                      outline, signal pins as placed, TopMetal1
                                                         supply pins, obstructions per layer and
                                                         antenna figures on the signal pins
Liberty        ``mimetite_rsp_{slow,typ,fast}.lib``      late timing model per corner, for setup
               ``mimetite_rsp_{corner}_early.lib``       early timing model per corner, for hold
Netlist        ``mimetite_rsp_pg.v``                     with supply pins, for the chip's LVS
               ``mimetite_rsp.v``                        without them, for timing
SPEF           ``mimetite_rsp_{slow,typ,fast}.spef``     parasitics per corner *(typical only)*
SDC            ``mimetite_rsp_{mode}.sdc``               one file per mode (func, mbist, shift,
                                                         capture), standing alone
Pin table      ``mimetite_rsp_pins.csv``                 name, edge, layer and position of every
                                                         pin, checked against the hub order
=============  ========================================  ==========================================

The signed-off mode constraints set each port budget against the mean
clock arrival of this layout through a procedure of the sign-off tool. The
hand-off SDC files name instead the clock pin of the register that
procedure chooses, so that they read in any SDC timer. The register is the
one nearest the mean arrival at the slow, typical and fast corners
together, and one file serves all three. Should a later layout give a
mode a value that differs per corner, that mode gets one file per corner,
``mimetite_rsp_{mode}_{corner}.sdc``, and the header of each file says so.
The read-back holds the worst slack at each port, setup and hold, in every
mode and corner to within 5 ps of the signed-off constraints. In run 32
the largest difference is 0.7 ps, at the fast corner. The shift mode is
signed off with two files, the mode SDC and the scan enable's exception
of section 6.3, and its hand-off file holds both.

Each corner has two Liberty models, a late one for setup and an early one
for hold, since one Liberty arc holds a single delay for both. The models
are written with the function constraints and serve function mode only.
Those hold ``scan_en`` and the scan-mode bit at 0, so the models carry no
arc from ``scan_en`` and none to ``scan_out[7:0]``, whose values are then
constant. Shift, capture and MBIST are timed at the chip level with the
netlist, the SPEF and the mode's SDC. A Liberty arc cannot carry the
constraints' setup exception from the TAP state bit that gates ``tdo``
(section 5), so the models' ``tdo`` setup arc is 25.3 ns pessimistic and
reads -2.52 ns at slow. A chip that times the block with the models must
drop the setup check from the rising ``tck`` edge to ``tdo`` in the same
way. The models are written without the 5% derate of the
flat sign-off. Each port's constraints and output delays are therefore
moved by the optimism that the model showed against the flat timing of
the same corner, so that no port path through a model is more optimistic
than the layout. The read-back compares every port that the function
constraints time at each corner and fails at 10 ps of optimism. Its
table, ``model_vs_flat.txt``, gives each such port's slack in both.

7.2 Sign-off figures
--------------------

The table gives run 32's sign-off figures for the layout that the views
come from, with the basis of each. Setup, hold, slew, capacitance and
fanout are met in all modes and corners. The rtl check proves run 32's
ECO netlist equal to the RTL at all 101 outputs, 6,631 registers and
3,388 macro inputs. The sign-off run of run 32's ``make signoff`` passed
27 checks, left the mutants check open, and failed the record check,
whose file still held release 1.3's figures, and the crossings check,
which found the resets' crossings in shift unlisted. The entry that lists
them passes the crossings check on the same build, and ``signoff run
--record`` renewed the record from it. ``signoff run --release`` was not
run on run 32's build.

==============================  ====================================  ===============
Figure                          Run 32                                Basis
==============================  ====================================  ===============
DRC                             0 markers of 862 rules, density       *black box*
                                not checked
LVS                             pass                                  *black box*
Antenna                         0 nets
Setup, slow, all modes          +0.162 ns (func, mbist, capture),     *typical only*
                                +0.950 ns (shift)
``scan_en`` in shift, slow      +2.313 ns                             *typical only*
Hold, all corners and modes     +0.030 ns at fast                     *typical only*
Slew and capacitance            none over; worst at slow 0.522 ns     *typical only*
                                of 0.5952 and 55.6 fF of 64 fF
Clock-pin slew at typ           124 ps against 150 ps                 *typical only*
``clk`` skew (project)          0.542 ns at slow, 0.218 ns at fast    *typical only*
Macro clock lead, slow          12 of 12 within 0.5 to 1.0 ns         *typical only*
(project)
Power in the FFT phase          66.6 mW (goal 75 mW)                  *typical only*
Static IR drop                  VDD 0.314%, VSS 0.313%                *typical only*
Mutants caught (testbench)      25 of 30 against 26, open
==============================  ====================================  ===============

DRC and LVS treat the three SRAM masters as the kit's black boxes and do
not check inside them.
