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

Every figure in this document comes from run 16, whose ECO database is the
one the views are written from. The block is not signed off. Setup and
hold are met in every mode and corner, and DRC, LVS and antennas are
clean, but slew and capacitance on some macro pins, clock-pin slew at the
typical corner on one leaf tree, and the project's own limits on ``clk``
skew and macro clock lead at the slow corner stay open. Figures that rest
on the SRAM macros as black boxes are marked *(black box)*, and those that
rest on typical-only data are marked *(typical only)*. The typical-only
data are the power, taken at the typical corner alone, and the parasitics,
because the kit's extraction rules are nominal and the slow and fast
corners scale their capacitance by 1.12 and 0.88.

2. Outline and pins
===================

2.1 Outline
-----------

The table gives the outline as the run 16 database holds it, with the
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
Cell utilization       52.4% of the core
=====================  ==========================================

TopMetal2 over the block belongs to the chip. The merged GDS of run 16
holds no shape on TopMetal2 or TopVia2.

2.2 Signal pins
---------------

Signal pins lie on two edges only. The north and east edges carry no pin.
The table gives their layers and positions in the run 16 database, where n
counts the pins of an edge from 1 and each position is a pin's centre.

=====  =====  ======  ===============  ==============================
Edge   Pins   Layer   Pin size (um)    Centre (um)
=====  =====  ======  ===============  ==============================
South  219    Metal2  0.20 x 0.80      x = 41.28 + 10.08 (n - 1),
                                       y = 0.4
West   22     Metal3  0.80 x 0.20      x = 0.4,
                                       y = 20.16 + 10.08 (n - 1)
=====  =====  ======  ===============  ==============================

The south pins run from x = 41.28 um to 2,238.72 um and the west pins from
y = 20.16 um to 231.84 um, so that the west pins stay within the south
strip of the floorplan. Every pin touches the die edge.

2.3 Pin order
-------------

The south edge carries the hub's signals in the hub's order (interface
specification, section 2.2), from west to east, with every bus from bit 0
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

The west edge carries the test pins, from south to north, in the order
below.

=====  ==========================================  =====================
n      Pins                                        y (um)
=====  ==========================================  =====================
1-6    ``trst_n``, ``tck``, ``tms``, ``tdi``,      20.16 to 70.56
       ``tdo``, ``scan_en``
7-22   ``scan_in[i]``, ``scan_out[i]`` in pairs,   80.64 to 231.84
       i = 0 to 7
=====  ==========================================  =====================

3. Power
========

3.1 Supply pins
---------------

The block's supply pins ``VDD`` and ``VSS`` are its vertical TopMetal1
straps. The table gives them as the run 16 database holds them.

=====================  ==================================================
Item                   Value
=====================  ==================================================
Layer, direction       TopMetal1, vertical
Width, pitch           6.00 um, 75.60 um per rail, rails alternating
Centres, ``VSS``       x = 28.98 + 75.60 k um, k = 0 to 29
Centres, ``VDD``       x = 66.78 + 75.60 k um, k = 0 to 29
Extent                 the core height, y = 10.71 to 1,561.77 um
Shorter pieces         seven, in gaps between macros at x = 719.66,
                       726.50 and 1,449.26 um
=====================  ==================================================

3.2 Taps
--------

The chip feeds each rail from its TopMetal2 straps through six taps, a
3 x 2 array at 1/6, 1/2 and 5/6 of the core width and 1/4 and 3/4 of its
height. Each tap sits on the centre line of the nearest TopMetal1 strap of
its rail, at most 26 um from the array point, and is 6 x 6 um. The chip's
TopMetal2 straps must reach every one of the twelve taps below with
TopVia2, because the block's drop in section 3.3 is measured with its
supply applied there and nowhere else. The taps of both rails lie at
y = 398.79 and 1,173.69 um, and the table gives their x positions.

====================  ==================  ==================
Array point x (um)    ``VDD`` tap x (um)  ``VSS`` tap x (um)
====================  ==================  ==================
386.72                369.18              406.98
1,140.00              1,125.18            1,162.98
1,893.28              1,881.18            1,918.98
====================  ==================  ==================

The block draws no TopMetal2, so every TopMetal2 line over it is the
chip's, and the chip's straps keep the kit's TopMetal2 spacing rule
(TM2.bR) among themselves. Lines must be 5.0 um apart wherever one of them
is wider than 5.0 um and they run side by side for more than 50 um.

3.3 IR-drop share
-----------------

Static drop from the supply at the cells must stay within 2% per rail at
1.25 times the FFT-phase power. The FFT-phase power of run 16 is 100.1 mW,
about 83 mA per rail at 1.2 V *(typical only)*. It is taken at the typical
corner from the workload run between the figures ``fft_start_ns`` and
``fft_end_ns`` (63,064 to 97,624 ns), with activity from a simulation
without cell delays, so glitch power is left out. The block's drop was
measured with ideal supplies at the six taps of each rail, and since drop
is linear in current it scales by 1.25. The drops of the block and of the
chip's grid add, so the chip's grid may take the rest of the 2% from its
supply to the taps. The table gives the shares.

====  =================  =================  =================  =================
Rail  Block, FFT phase   Block, 1.25 x      Left to the chip,  Worst point in
      (run 16)           (scaled)           1.25 x             the block (um)
====  =================  =================  =================  =================
VDD   0.491%, 5.89 mV    0.613%, 7.36 mV    1.387%, 16.64 mV   1,994.6, 97.8
VSS   0.535%, 6.42 mV    0.669%, 8.03 mV    1.331%, 15.97 mV   2,049.4, 94.9
====  =================  =================  =================  =================

At 1.25 times the FFT-phase power the block draws about 104 mA per rail.
The specification's limit for the block alone is 1.6% at the FFT-phase
power, which is the whole 2% at 1.25 times it. The shares above are
therefore those of the run 16 layout, and a later layout needs its own
measurement.

4. Clocks and resets
====================

4.1 Clocks
----------

The three clocks are asynchronous to one another in function, MBIST and
capture, and the block needs no phase or frequency relation between them.
Every crossing passes a two-stage synchronizer or is held data qualified
by one. In scan shift the tester drives all three from one source in one
phase (section 6.3). The table gives the clocks and their ports.

=========  ================  ==============  ====================
Clock      Function          Scan shift      Port
=========  ================  ==============  ====================
``clk``    7.5 ns, 133 MHz   40 ns, 25 MHz   south, x = 888.00 um
``pclk``   20 ns, 50 MHz     40 ns, 25 MHz   south, x = 867.84 um
``tck``    50 ns, 20 MHz     40 ns, 25 MHz   west, y = 30.24 um
=========  ================  ==============  ====================

The block is timed with 0.23 ns of setup and 0.05 ns of hold uncertainty
on every clock, which must cover the jitter of the chip's clocks, and with
5% derates early and late on cells and nets.

4.2 Insertion delay and skew
----------------------------

The port budgets of section 5 count from the mean clock arrival at the
block's registers, midway between early and late, so the chip balances the
hub's clocks against these means. The table gives the means from the
sign-off of run 16 and, at slow and fast, the spread of the late arrivals
(with the 5% derate) from the project's layout check of run 16, both on
the extracted parasitics *(typical only)*. The last column gives the
number of registers on port paths and how far they lie from the mean at
most.

======  =======  ===========  ==================  ==========  ==============
Clock   Corner   Mean (ns)    Late arrivals (ns)  Skew (ns)   Port registers
======  =======  ===========  ==================  ==========  ==============
clk     slow     2.780        2.617 to 3.504      0.888       204, 0.261 ns
clk     typ      1.738        (not measured)                  204, 0.176 ns
clk     fast     1.159        1.033 to 1.564      0.530       204, 0.147 ns
pclk    slow     0.549        0.570 to 0.588      0.018       55, 0.011 ns
pclk    typ      0.347        (not measured)                  55, 0.009 ns
pclk    fast     0.237        0.242 to 0.254      0.012       55, 0.008 ns
tck     slow     0.791        0.815 to 0.888      0.072       34, 0.057 ns
tck     typ      0.500        (not measured)                  34, 0.037 ns
tck     fast     0.337        0.338 to 0.366      0.028       34, 0.022 ns
======  =======  ===========  ==================  ==========  ==============

The ``clk`` skew at slow is over the project's own limit of 0.75 ns and
stays open. Its latest sinks are the leaf nets of the south-east tree round
the target list. Setup and hold are met with it in every mode and corner.

4.3 Resets
----------

Each domain has its own active-low reset, and each can be applied alone.
``trst_n`` must be driven low at chip power-up, because the scan-mode and
MBIST bits live in the TAP and no other reset clears them. The table gives
each reset's minimum asserted length (plan, section 3), the clock that must
run, and what the reset does when it is applied alone.

===========  ==============  ==========  ============================================
Reset        Minimum length  Clock       Applied alone
===========  ==============  ==========  ============================================
``rst_n``    120 ns (16      ``clk``     Takes effect three ``clk`` edges after it
             ``clk``, 6                  falls and ends three edges after it rises.
             ``pclk``                    Clears the sequencer, the datapath, the
             cycles)                     target list pointers, the output
                                         (``tgt_valid`` falls), the register file
                                         and the MBIST controller. Macro contents,
                                         the window included, are kept. APB accesses
                                         that start while it is visible complete
                                         with ``apb_pslverr``.
``presetn``  80 ns (4        ``pclk``    Clears the pclk side of the APB bridge.
             ``pclk``, 10                ``apb_pready`` and ``irq`` fall at once. A
             ``clk``                     request already with the core completes
             cycles)                     there. The core is not reset.
``trst_n``   200 ns (4       none        Resets the TAP to Test-Logic-Reset, selects
             ``tck``                     IDCODE and clears the scan-mode and MBIST
             cycles)                     bits. A running MBIST stops. The TAP
                                         follows ``tms`` from the first rising
                                         ``tck`` edge after release.
===========  ==============  ==========  ============================================

After ``rst_n`` alone the window memory keeps its coefficients, so software
writes the configuration and sets ``CTRL.RUN`` without reloading it.

5. Port timing
==============

Each port budget is the part of its clock's period that the chip takes
outside the block, counted from the mean clock arrival of section 4.2. An
input budget of 0.0 to 3.0 ns means that the chip's data changes at the
pin no earlier than the clock edge and is stable no later than 3.0 ns
after it. An
output budget of 0.0 to 3.4 ns means that the chip needs the data 3.4 ns
before the next edge and the block holds it until the edge itself. The
table gives the budgets of the mode constraints (interface specification,
section 2.1).

================================  ===========  ============  ============  ====================
Ports                             Clock        Input (ns)    Output (ns)   Modes
================================  ===========  ============  ============  ====================
``smp_valid``, ``smp_tag``,       ``clk``      0.0 to 3.0                  all
``smp_data``
``tgt_ready``                     ``clk``      0.0 to 3.4                  all
``tgt_valid``, ``tgt_data``       ``clk``                    0.0 to 3.4    all
``apb_psel``, ``apb_penable``,    ``pclk``     0.0 to 9.0                  all
``apb_pwrite``, ``apb_paddr``,
``apb_pwdata``
``apb_prdata``, ``apb_pready``,   ``pclk``                   0.0 to 9.0    all
``apb_pslverr``, ``irq``
``tms``, ``tdi``, ``trst_n``      ``tck``      0.0 to 25.0                 all
``tdo``                           ``tck``,                   0.0 to 25.0   all
                                  falling
``scan_en``, ``scan_in[1:7]``     ``clk``      0.0 to 18.0                 shift
``scan_in[0]``                    ``tck``      0.0 to 18.0                 shift
``scan_out[0:7]``                 ``clk``                    0.0 to 18.0   shift
``scan_in[0:7]``                  ``clk``      0.0 to 3.375                func, mbist, capture
================================  ===========  ============  ============  ====================

In shift the hub's ports keep their budgets against the 40 ns clocks.
``tdo`` changes on the falling edge of ``tck``, and its budget counts from
that edge. ``scan_in[0]`` feeds the TAP's falling-edge ``tdo`` flop at the
head of chain 0, so it is timed against ``tck``. Outside shift the scan
inputs are idle behind the gated scan enable, and ``scan_out`` is held at 0.

The resets have bounds instead of budgets. ``rst_n`` reaches its
synchronizer within 7.5 ns and ``presetn`` within 20 ns in function and
MBIST, both with no removal check. In shift both reach the register reset
pins directly within 40 ns, and in capture both are held high. ``trst_n``
is timed as recovery and removal at the TAP registers within its 25 ns
budget.

The budgets hold for the drivers and loads of the constraints. An
``sg13g2_buf_2`` drives each hub and TAP input, and the scan inputs in
shift, and an ``sg13g2_buf_4`` drives every other input, the clocks and
resets among them. Every output drives 20 fF, and ``tdo`` and
``scan_out`` drive 50 fF.
