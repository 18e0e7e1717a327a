====================================
Run 04: clock trees and early macros
====================================

The clock tree stage was added to the flow (``make cts``). The macro clock
pins are taken off ``clk`` before the tree builder runs, and each macro is
then hung on the built tree through a buffer of its own, fed from the tree
net that brings its clock about 0.7 ns ahead of the wrapper's pin
registers at the slow corner. The constraints are read again once the tree
exists, so that the port budgets count from the mean register arrival, and
setup and hold are repaired at both corners with 0.05 ns margins.

1. First attempt
================

The first run of the stage stopped in setup repair after the tree. Repair
had held at -0.97 ns for 500 rounds on 4,672 failing endpoints, nearly all
of them SCE pins:

::

    Iter | Removed | Resized | Inserted | ... |   WNS   | ... | Viol Endpts | Worst
    0*   |       0 |       0 |        0 | ... |  -3.487 | ... |        4672 | u_apb_bridge.reg_addr\[3\]$_DFFE_PP_/SCE
    686* |       0 |     192 |       44 | ... |  -0.970 | ... |        4672 | u_mem_ch0b_odd.wr_data_q\[27\]$_DFF_P_/SCE

The flow constraints timed ``scan_en`` at the clk period with its 3.375 ns
shift share, and its enable tree to all 6,200 SCE pins took 4.9 ns. The
placement already failed 3,328 SCE endpoints by up to 1.48 ns. The
placement report had not shown it, because it is read in function mode,
where ``scan_en`` is held at 0. ``scan_en`` switches only between shift
and capture, and shift leaves it 22 ns after its port delay, so the flow
constraints now bound it with ``set_max_delay 22.0 -from [get_ports
scan_en]``.

The same run hung peak list A's buffer on the output net of another
macro's clock buffer, which left that macro only 0.36 ns early. Macro
clock buffers are no longer taken as feeds, and the feed with the
smallest error over five rounds is kept.

2. Results
==========

The second run took 10 min 40 s for synthesis through the tree. The table
gives the slack with the flow constraints and placement parasitics
(``cts_timing.rpt``).

=====  ======  =========  ========
Clock  Corner  Setup, ns  Hold, ns
=====  ======  =========  ========
clk    slow    +0.039     +0.050
pclk   slow    +2.527     +0.477
tck    slow    +0.524     +0.286
clk    fast    +2.003     +0.048
pclk   fast    +5.221     +0.166
tck    fast    +2.379     +0.081
=====  ======  =========  ========

The register clock arrivals are listed below. The spread is the global
skew over all registers of a clock.

=====  ======  =========  =========  =========  =========
Clock  Corner  Registers  Mean, ns   Max, ns    Spread, ns
=====  ======  =========  =========  =========  =========
clk    slow    6,193      2.445      2.686      0.499
clk    fast    6,193      1.266      1.472      0.370
pclk   slow    65         0.455      0.459      0.011
tck    slow    65         0.826      0.863      0.059
=====  ======  =========  =========  =========  =========

Each macro clock pin leads the mean of its pin registers by 0.64 to
0.82 ns at the slow corner and 0.29 to 0.44 ns at the fast corner.
Hold repair inserted 450 buffers of 7,348 um2, 0.84% of the cell area of
873,225 um2, against the plan's limit of 8%. The tree has 1,405 buffers,
and no leaf drives more than 8 sinks.

3. Not checked
==============

The slack is from placement parasitics with the flow constraints, which
leave ``scan_en`` and the test bits free. The mode constraints were not
read at this stage. One output, ``u_fft.u_control.busy``, drove 0.33 pF
against a limit of 0.30 pF and is left to repair at global routing.
