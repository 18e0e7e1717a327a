========================================
Run 02: scan shift on the placed netlist
========================================

The scan shift simulation (``make check-scan``) ran on the netlist written
from the database of a placement after the peak list B move, with the
chain report of the same run. The stitcher had named each lockup latch
and its output net alike, which Verilator rejects, so the nets were
renamed in a copy of the netlist for this run and the stitcher was fixed
to give them names of their own.

The table gives the result for each chain. Every pattern came back after
exactly the chain's length in flops, and the two lockup latches of chain 0
added no bit.

=====  ======  =======  ==================================
Chain  Flops   Lockups  Result
=====  ======  =======  ==================================
0      771     2        pattern returns after 771 shifts
1      771     0        pattern returns after 771 shifts
2      771     0        pattern returns after 771 shifts
3      772     0        pattern returns after 772 shifts
4-7    771     0        pattern returns after 771 shifts
=====  ======  =======  ==================================

The capture check then pulsed one ``clk`` edge with ``scan_en`` low and
found that all 16 read register bits of ``u_mem_window`` took the fold of
its address, enable and write data pin registers, which is the cover of
finding DR-22. The run ended ``17 passed, 0 failed``.

The run used the placed netlist, not the final one, and one memory wrapper
for the capture check. Shift hold timing is not simulated here, since the
cells have no delays.
