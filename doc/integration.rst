======================================================
Mimetite-RSP radar signal processor: integration notes
======================================================

1. Hand-off
===========

Mimetite-RSP is delivered as a hard block for the chip top. The Makefile
builds each view from the repository, and none of them is committed. The
table lists the views and the targets that write them.

==================  ==============================  =====================================
View                Target                          Contents
==================  ==============================  =====================================
GDS                 ``make gds``                    layout, Metal1 to TopMetal1
LEF                 ``make views``                  abstract with pins and obstructions
Liberty             ``make views``                  one timing view per corner, each
                                                    written in a session of its own
Netlist             ``make views``                  final Verilog netlist with scan
SPEF                ``make views``                  parasitics at the slow and fast
                                                    corners
SDC                 ``flow/sdc/``                   one file per mode (func, mbist,
                                                    shift, capture)
Pin order           ``doc/interface.rst``           section 2.2 of the interface
MBIST and scan      ``make check-mbist``,           simulation results on the final
results             ``make check-scan``             netlist
==================  ==============================  =====================================

2. Power-up and resets
======================

``trst_n`` must be driven low at chip power-up, because the scan-mode and
MBIST bits live in the TAP and have no other reset. Keeping them out of the
core reset lets the tester reset the core while scan mode stays set. The
three resets are independent, and each must be held for at least its
minimum length (plan, section 3): 120 ns for ``rst_n``, 80 ns for
``presetn`` and 200 ns for ``trst_n``. ``rst_n`` acts three ``clk`` edges
after it falls, so ``clk`` must run while it is low.

After ``rst_n`` the window memory keeps its content, but after MBIST it
holds test patterns. Software loads the window (``WINDOW[n]``), writes the
configuration and then sets ``CTRL.RUN``.

3. Clocks
=========

``clk``, ``pclk`` and ``tck`` are asynchronous to one another in function,
and the block needs no relation between them. In shift mode the tester
drives all three from one 25 MHz source with one phase. ``clk`` enters at
about 900 um from the west end of the south edge, under the buffer stack,
where most clock sinks are. The block's own trees keep the kit's fanout
limit of 8 and place the macro clock pins about 0.7 ns ahead of their pin
registers (plan, section 9).

4. Power
========

The block's supply pins are TopMetal1 straps. The chip connects them from
its TopMetal2 straps through six taps per rail, in a 3 x 2 array at 1/6,
1/2 and 5/6 of the core width and 1/4 and 3/4 of its height. The block
draws nothing on TopMetal2. Static drop inside the block must stay within
1.6% at the FFT-phase power, which leaves the chip its share of the 2%
budget at 1.25 times that power. Where the chip's straps run beside the
block's TopMetal1, the kit's TopMetal2 rule TM2.bR applies to the chip's
own lines only.

5. Test access
==============

The TAP (interface, section 5) selects the test modes. For scan, the tester
sets the scan-mode bit through SCAN_MODE, then drives ``scan_en`` and the
eight chains at 25 MHz. Scan mode bypasses both reset synchronizers, so
``rst_n`` and ``presetn`` reach their registers directly. The tester must
hold both high through shift and capture, because a reset edge in a
capture cycle would reach the macro pin-register enables within that
cycle. The capture constraints set both resets by case analysis, and the
scan simulation holds them high. For MBIST it sets the MBIST bit through
MBIST_CTRL, waits about 20 us, and reads MBIST_STAT. Setting the MBIST bit
aborts any measurement in progress.
