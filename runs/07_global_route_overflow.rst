================================================
Run 07: global route at 30 rounds, overflow kept
================================================

Three traps of the flow had to be passed before the global route stage
could end. The clock tree carried non-default rules, and the router, on
meeting overflow, dropped them one clock net at a time with a full rip-up
phase after each (``GRT-0273 Disabled NDR (to reduce congestion) for net:
clk``). The tree hook now gives every net the default rule. The flow's
incremental routes after repair carry no ``-allow_congestion`` and stopped
the stage on the overflow that the first route had kept (``GRT-0116``), so
the pre-route hook adds the flag to them. Finally ``repair_design`` with
global-route parasitics handled about 1,000 nets a minute of 54,000, so
slew and capacitance are now repaired after the tree (two capacitance
violations, two buffers), and the stage repairs antennas only. The global route ran 30 rounds without
timing-driven net ordering.

1. Results
==========

The router ended at 2,525 overflow, 1,432 of it on Metal4:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          190155         75993           39.96%             1 /  2 / 358
    Metal3          370688        164245           44.31%             3 /  1 / 163
    Metal4          540355         72642           13.44%             1 /  5 / 1432
    Metal5          735587        134833           18.33%             4 /  1 / 572
    Total          1836785        447713           24.37%             9 /  9 / 2525

The table lists where the overflow lies, in boxes of 200 by 150 um
(``congestion.rpt`` of run 06's final route, 2,377 in all).

===============================  ==================  ========
Place                            Box (x, y from)     Overflow
===============================  ==================  ========
Rows 2 and 3, east bank          1200, 750           273
Below row 3, east end            1400, 600           220
South strip, window macro        1200, 150           215
Below peak list B                1600, 450           144
South strip, east of window      1400, 150           116
===============================  ==================  ========

The nets with the most overflow are the twiddle buses from the ROM to
butterfly B (``twiddle_re``, ``twiddle_im``, ``table_index``, 551 in
all), the CFAR B window registers (302), the pairing read data
(``pair_x0a``, ``pair_x1a``, 393) and the output word (173). The
twiddle ROM was placed in band A at x = 500 um, so its bus to butterfly B
crosses rows 2 and 3. Antenna repair with a 20% ratio margin found 119
violations and inserted 84 diodes. The incremental route that follows
the diodes had run for over 20 minutes when this record was written, and
the stage had not yet written its database, so no timing with
global-route parasitics and no antenna count after repair are given.

2. Decision
===========

Detailed routing was not started, because the overflow is far from
zero. The fixes that the map points to belong to the floorplan: a region
that holds FFT control and the twiddle ROM in the east column between the
bands' east ends, as the plan intends, and more room round the window
macro and the target list in the south strip. A region of 508 registers
was tried on the floorplan database but not placed in this run.
