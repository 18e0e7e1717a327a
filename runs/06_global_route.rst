==================================
Run 06: global route with the tree
==================================

Run 06 rebuilt run 04's placement and tree with the lower Metal4 and
Metal5 adjustment and started the global route stage (``make grt``) with
50 rip-up rounds, overflow allowed, slew, capacitance and hold repair in
the hook instead of the flow's full repair, and antenna repair with a 20%
ratio margin. The placement and the tree came out exactly as in run 04
(clk +0.039 ns setup, 450 hold buffers).

1. Result
=========

The router did not converge. It ran its rip-up rounds in phases of 50 and
took about 10 s a round with timing-driven net ordering. The overflow of
its intermediate reports rose and fell between phases, as listed below.

==================  ========
Report              Overflow
==================  ========
Phase 2, round 20   1,507
Phase 2, round 30   15,295
Phase 2, round 40   2,841
Phase 3, round 10   3,538
==================  ========

The stage was stopped after 24 min, in its third phase.

2. Change
=========

The global route of the placement in run 04, without timing-driven
ordering and with 30 rounds, had finished in 2.5 min at 1,311. The next
run uses 30 rounds and no critical-net ordering
(``-critical_nets_percentage 0``).
