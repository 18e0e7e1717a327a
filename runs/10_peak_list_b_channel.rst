=================================================
Run 10: peak list B and the global-route overflow
=================================================

Run 09 left 913 overflow in the global route of the tree database. Its
congestion report shows that most of it lies on gcells of zero capacity
over macros, where Metal2 and Metal4 (the vertical layers) are blocked:

::

    violation type: Vertical congestion
        comment: capacity:0 usage:1 overflow:1
        bbox = (2059.2000, 669.6000) - (2066.4000, 676.8000) on Layer -

Forty-six nets crossed peak list B over its full height (nine gcells
each, 414 overflow), and others crossed the east end of row 3. List B
stood flush with the east edge, so a column net between its north and
south sides had to leave its bounding box by up to 785 um to pass the
list's west end. The router's maze search did not reach that far. A
route of the same database with 100 rip-up rounds in place of 30 ended at
915 overflow, so more effort was no cure.

1. Trials
=========

Two placements of list B were built through the global route from the
same netlist, 4 threads each, in build folders of their own
(``make grt``, about 20 minutes each).

====================================  ========  ================  ==============
Figure                                Run 09    W: 200 um east    M: flush east,
                                                channel, R0       MX
====================================  ========  ================  ==============
Nets across list B at placement       177       197               151
Overflow near list B at placement     148       2                 0
Overflow at placement (10 rounds)     1,963     1,810             2,130
Global-route overflow with the tree   913       0                 474
Hold buffers after the tree           474       391               --
====================================  ========  ================  ==============

Trial W keeps list B at the middle of band B with its pins facing south,
and leaves a 200 um channel between it and the east edge. Trial M turns
the list so that its pins face north, which moved the crossing elsewhere.

2. Decision
===========

List B now ends 200 um short of the east edge (trial W), and the floorplan
check holds that channel. The global route of the tree database is free of
overflow:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          208406         81029           38.88%             0 /  0 /  0
    Metal3          407344        156649           38.46%             0 /  0 /  0
    Metal4          591898         77667           13.12%             0 /  0 /  0
    Metal5          805035        160145           19.89%             0 /  0 /  0
    Total          2012683        475490           23.62%             0 /  0 /  0

Antenna repair placed 90 diodes and left no violation.

3. Timing at global route
=========================

Timing with global-route parasitics (``grt_timing.rpt``) is far worse than
after the tree with placement parasitics: clk setup -4.357 ns at slow
(TNS -751 ns) and hold -0.544 ns at fast. The worst paths end in single
nets of 0.17 to 0.36 pF driven by small gates. On the worst one, the
driver stands in band B at y = 816 um and its load, a row 2 pin register,
in band A at y = 1,153 um. The placement estimate takes the straight line
across rows 2 and 3, while the route must go round them, so neither the
tree's repair nor the placer saw the length. Repair with global-route
parasitics follows in run 11.

4. Not checked
==============

Trial M was stopped after its global route. Detailed routing of this
database was started to carry the rest of the flow, with this timing.
