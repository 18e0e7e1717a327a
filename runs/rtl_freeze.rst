==========
RTL freeze
==========

The RTL is frozen at commit 51a9168 ("Register the spectrum words at the
CFAR input"), the last change to ``rtl/``. Its files are unchanged in
every later commit. From here on an RTL change needs a reason from a
report, a review or a failing test, and names it in its commit message.

1. State at freeze
==================

The table gives the function figures of CI on commit 848e3af, which
carries the frozen RTL and the bench of that time.

===========================  ======================  =====================
Figure                       Measured                Bar
===========================  ======================  =====================
Bench runs                   10 of 10 pass           all
Latency, U = 2               7,415 cycles            8,108 cycles
Line coverage                99.47% (1,497 of 1,505)  90%
Branch coverage              98.40% (740 of 752)     90%
Mutants, all                 25 of 30 (83.3%)        85%
Mutants, control             20 of 20                70%
===========================  ======================  =====================

Coverage and mutants are part of the test command of CI (``make ci``,
step ``function``), so every landing measures them.

2. Open at freeze
=================

The mutant bar is one short. Of the five survivors, two cannot be reached
by a functional bench (a clock-gate test enable used only in scan, and a
memory wrapper's read enable without reset, whose first read after reset
changes nothing). Three change timing inside the block that no port shows:
a CORDIC hand-over condition (targets, output times and latency were equal
with and without it on 18 scenes and 9 workloads), a Booth digit of the
butterfly that 104 scenes with extreme values did not reach, and the
MBIST controller's running flag in its first cycle, which the
specification does not tie to a cycle. They are listed in
``signoff/pending``.

The layout misses of runs 10 and 11 come from nets and a clk trunk that
cross buffer rows 2 and 3, and from synthesis sharing logic between the
two butterflies, which stand in different bands. If floorplan and tree
work cannot close them, an RTL change with that reason (for example a
copy of a control register for each band) may follow.

3. Changes after freeze
=======================

One RTL change followed the freeze. The table gives it with its reason.

=============================  ==============================================
Change                         Reason
=============================  ==============================================
Window write-data pin          The register sampled the held APB word every
register loads only under      ``clk`` cycle, which made it a crossing of
the window write request       scheme ``other`` that ``signoff`` does not
                               verify. Loaded under the write request, which
                               follows the synchronized APB request, it is a
                               qualified crossing. The bench passes 10 of 10
                               and the mutant draw keeps its five survivors.
=============================  ==============================================
