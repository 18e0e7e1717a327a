# Mimetite-RSP

Mimetite-RSP is the baseband processor of a two-channel 24 GHz MFSK
blind-spot radar. It windows the hub's sample words, runs a 512-point FFT
in place on four spectra, finds peaks with two CA-CFAR detectors, pairs the
peaks of ramps A and B, measures phase differences with a CORDIC and
solves range, radial velocity and azimuth for up to 64 targets per
measurement. It is implemented flat in IHP SG13G2 at 133 MHz with twelve
SRAM macros, eight scan chains and March C- MBIST under an IEEE 1149.1 TAP.

![Placed block, run 09](runs/09_placed.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`), the design review table
(`doc/design_review.rst`) and the integration notes
(`doc/integration.rst`). `runs/` holds the table of runs and a record of
each run that decided something.

## Status

The design is **not signed off**. It has been placed, given its clock
trees and routed globally, but not yet routed in detail, so there is no GDS
and no whole sign-off run. The table gives each target of the
specification against the latest measured figure and the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, last sample to last target (U = 2) | 8,108 cycles | 7,415 cycles | bench `test=workload` |
| Cells without buffers and ties | 33,000 planned, 66,000 ceiling | 33,260 at U = 2 | synthesis count, run 01 |
| Bench runs on RTL | all pass | 10 of 10 | `signoff --only bench` |
| Line and branch coverage | 90% each | 99.0%, 98.0% | `signoff --only coverage` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 25 of 30, 20 of 20 | `signoff --only mutants` |
| Gate simulation, synthesized and tree netlists | all runs pass | 20 of 20 | `signoff --only gatesim`, clock tree database |
| Equivalence and RTL match | proved | pass | `signoff --only equiv,rtl`, clock tree database |
| Clock-domain crossings | all listed | 17 of 17 | `signoff --only crossings`, clock tree database |
| Setup, slow corner, after the tree | 0 ns | met (+0.039 ns on clk in run 04) | runs 09 and 04, placement parasitics |
| Hold, fast corner, after the tree | 0 ns | +0.05 ns | runs 09 and 04, placement parasitics |
| Hold buffers | under 8% of cell area | 0.84% | run 04 |
| Utilization | 52% | 49.9% at placement on the 1,551 um core (56% after the tree on the first, 1,444 um core) | runs 09 and 04 |
| Scan chains | 8 within 1% | 771 to 772 flops | run 01, shift simulation run 02 |
| MBIST on the synthesized netlist | pass, report a fault | pass, fault at macro 5 row 0x5A found | `make check-mbist` |
| Global-route overflow | 0 | 913 with the tree (2,525 on the first core) | runs 09 and 07 |
| Static IR drop, DRC, LVS, timing in every mode | sign-off | not run | |

Open items stand in `signoff/pending` with their figures. The mutant bar
is one short: the five survivors are a reset made redundant by the
synchronized macro enables, a clock-gate test pin that only scan shift
uses, two changes that only move a handshake by a cycle, and a Booth digit
that the twiddle ROM's values never reach. The APB write data held in the
pclk domain feeds the window macro's pin register without an enable, so
that crossing is listed as `other` and is not verified by `signoff`.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the function checks of `signoff` (lock, design, bench, coverage,
mutants), the four-state reset simulation and its self-test, the flow
through global placement and scan stitching (which fails on an
unconstrained endpoint, an unmatched constraint, an illegal macro or an
open supply), the early sign-off run on the placed database, and the
floorplan and scan check with its self-test. It takes about 20 minutes on
8 cores.

`make place`, `make cts`, `make grt`, `make route` and `make final` build
the stages into `build/mimetite_rsp/`, each rerun only when the content of
its inputs changes. `make signoff` runs the whole sign-off and every own
check (`check-floorplan`, `check-reset`, `check-mbist`, `check-scan`,
`check-layout`); each own check has a `-selftest` target that shows it
failing on a bad input.

## Tools

The project needs these installed tools: the `signoff` command, which is
the project's sign-off, OpenROAD-flow-scripts with OpenROAD and Yosys
(`read_slang` built in), Verilator 5, Icarus Verilog 13, KLayout, Python 3
with NumPy, and the IHP SG13G2 PDK with its SRAM macros under
`$PDK_ROOT`.
