# Mimetite-RSP

Mimetite-RSP is the baseband processor of a two-channel 24 GHz MFSK
blind-spot radar. It windows the hub's sample words, runs a 512-point FFT
in place on four spectra, finds peaks with two CA-CFAR detectors, pairs the
peaks of ramps A and B, measures phase differences with a CORDIC and
solves range, radial velocity and azimuth for up to 64 targets per
measurement. It is implemented flat in IHP SG13G2 at 133 MHz with twelve
SRAM macros, eight scan chains and March C- MBIST under an IEEE 1149.1 TAP.

![Routed block after the ECO round, run 16](runs/16_routed.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`), the design review table
(`doc/design_review.rst`) and the integration notes
(`doc/integration.rst`). `runs/` holds the table of runs and a record of
each run that decided something.

## Status

The design is **not signed off**. The last `make signoff` from a clean
clone (run 16, `runs/16_signoff.rst`) reached GDS, an ECO round and a
`signoff` verdict in every mode. Setup and hold are met in every mode and
corner, and DRC, LVS, antennas, IR drop, equivalence, crossings, gate
simulation, coverage and mutants pass. Still open: slew and capacitance
on some macro pins, clock-pin slew at typ on one leaf tree, and the
project's own clk skew and macro clock lead at the slow corner. Every miss
stands in `signoff/pending` with its figure, and `signoff` then reports
`SIGNOFF OPEN`. The RTL is frozen at commit 51a9168, with one later change
listed in `runs/rtl_freeze.rst`. The table gives each target of the
specification against the latest measured figure and the run that made
it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, last sample to last target (U = 2) | 8,108 cycles | 7,415 cycles | bench `test=workload`, run 16 |
| Cells without buffers and ties | 33,000 planned, 66,000 ceiling | 38,852 on the ECO layout (48,968 mapped at synthesis) | `signoff` size, run 16 |
| Bench runs on RTL and the ECO netlist | all pass | 10 of 10; gate simulation 20 of 20 | run 16 |
| Line and branch coverage | 90% each | 99.5%, 98.4% | run 16 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | run 16 |
| Equivalence, RTL match, crossings | proved, every crossing listed | pass, 15 of 15 items | run 16 |
| Setup, slow corner, every mode | 0 ns | +0.158 ns (func, mbist), +0.164 ns (capture), +0.972 ns (shift) | run 16 |
| Hold, every corner and mode | 0 ns | +0.017 ns at fast | run 16 |
| Slew and capacitance | Liberty limits | 111 and 10 pins over at slow (open) | run 16 |
| Clock-pin slew at typ | 150 ps | 596 ps on 160 of 6,323 pins (open) | run 16 |
| clk skew (own check) | 0.75 ns | 0.888 ns at slow (open), 0.530 ns at fast | `check-layout`, run 16 |
| Macro clock lead at slow (own check) | 0.5 to 1.0 ns | 8 of 12 in band, 4 at 1.016 to 1.050 ns (open) | `check-layout`, run 16 |
| Hold buffers | under 8% of cell area | 0.47% | run 16 |
| Outline and utilization | 3,590,000 um2 at most, 52% | 3,588,242 um2, 52.4% | run 16 |
| Global-route overflow | 0 | 4 gcells one track over, none after detailed routing | run 16 |
| DRC, LVS | clean | 0 markers of 862 rules, LVS pass | run 16 |
| Antenna | clean | 0 nets | run 16 |
| Static IR drop at the FFT-phase power | 1.6% per rail | VDD 0.491%, VSS 0.535% | run 16 |
| Power on the workload, typ | estimate | 100.1 mW | run 16 |
| Scan chains | 8 within 1% | 787 to 788 flops, shift passes on the ECO netlist | `check-scan`, run 16 |
| MBIST through the TAP on the ECO netlist | pass, report a fault | pass, faults found with macro and address | `check-mbist`, run 16 |

Peak list B stands upright on the east edge, the target list's pins face
the solver, and the top of the clk tree is placed from the floorplan
(`doc/plan.rst`, sections 8 and 9). The remaining misses have known
causes. The placer put peak list B's tie cells at the upright macro's
south-east corner, as if its pins faced east, which gives the worst
slews, and the tree builder placed the south-east leaf buffers under the
target list. The layer RC of the flow is fitted to the sign-off
extraction by `flow/scripts/fit_layer_rc.py`; global-route slack was
0.16 ns pessimistic on average against sign-off in run 16. No SDC limits
clock-path slew, so the project's own clock-slew check has nothing to
judge. The views for chip integration (`make views`) were written from
run 16's ECO database.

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

`make place`, `make cts`, `make grt`, `make route`, `make final` and
`make eco` build the stages into `build/mimetite_rsp/`, each rerun only
when the content of its inputs changes. `make signoff` runs the whole sign-off and every own
check (`check-floorplan`, `check-reset`, `check-mbist`, `check-scan`,
`check-layout`); each own check has a `-selftest` target that shows it
failing on a bad input. `make views` writes the Liberty view of each
corner, the SPEF, the netlist and the abstract LEF into
`build/mimetite_rsp/views/`, next to the GDS (`build/mimetite_rsp/eco.gds`).

## Tools

The project needs these installed tools: the `signoff` command, which is
the project's sign-off, OpenROAD-flow-scripts with OpenROAD and Yosys
(`read_slang` built in), Verilator 5, Icarus Verilog 13, KLayout, Python 3
with NumPy, and the IHP SG13G2 PDK with its SRAM macros under
`$PDK_ROOT`.
