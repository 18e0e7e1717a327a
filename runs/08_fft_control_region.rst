============================================
Run 08: FFT control held beside rows 2 and 3
============================================

Run 07 placed the twiddle ROM in band A, so its bus to butterfly B
crossed rows 2 and 3 and carried 551 of the overflowing nets. This run
(``make grt`` in a build folder of its own, 6 threads) added an inclusive
region of 300 by 284 um in the east column beside rows 2 and 3, between
the bands' east ends, and put the 508 registers of ``u_fft.u_control`` and
``u_fft.u_twiddle_rom`` in its group. Flat synthesis leaves the
combinational cells without unit names, so they were left free.

The floorplan stage placed the region (``FLW-0942 fft_control region: 508
instances``), but global placement stopped in its timing-driven buffering
after 34 s:

::

    [INFO RSZ-0038] Inserted 4226 buffers in 699 nets.
    [CRITICAL RSZ-2008] buffering pin _71356_/X: wire step options empty

The 581 fanout violations that the buffering met are far more than
runs 03 and 04 showed at this step, which suggests that the region pulled
the control registers away from the free logic that they drive. The
region was not kept. A next attempt should group whole units from a
hierarchical netlist, or place the region by a soft blockage that keeps
other logic out of the column beside rows 2 and 3, and should be judged
at global route.
