========================================
Run 05: half density at the pinch points
========================================

After run 04, a global route of its placement with the full 30 rounds
still overflowed by 2,158. Three places held most of it: round peak list B
(the CFAR B window registers sat on both sides of it), the strip under the
target list (the output word and the list's write data), and the east
ends of rows 2 and 3, where band A and band B nets cross. Metal4 and
Metal5 were nearly unused (14% and 18%), so their adjustment was lowered
from 0.15 to 0.05 first. On the same placement that alone brought the
overflow to 1,311.

This run then added placement blockages of 50% density within 50 um of
peak list B and the target list and round the east ends of rows 2 and 3,
so that fewer cells would compete with the through traffic there.

1. Results
==========

The table compares run 04's placement with this run, each routed
globally with 30 rounds and the lower Metal4 and Metal5 adjustment.

=================================  ===========  ===========
Figure                             Run 04       Run 05
=================================  ===========  ===========
Overflow, 30 rounds                1,311        1,925
Overflow near peak list B          513 (1)      663 (1)
Overflow near the target list      370 (1)      133 (1)
clk setup WNS, placement (ideal)   -0.197 ns    -2.494 ns
clk setup WNS, after the tree      +0.039 ns    -2.544 ns
Hold buffers after the tree        450          499
=================================  ===========  ===========

(1) From the channel report, 10 rounds.

The worst path of this run was the CORDIC partial product
(``u_cordic.partial[21]``, -2.49 ns), because the CORDIC sits in the east
column between pairing and the target list and was spread across the
blocked area.

2. Decision
===========

The density caps made overflow and timing worse and were removed. The
lower Metal4 and Metal5 adjustment was kept.
