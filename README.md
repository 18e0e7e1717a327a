# Mimetite-RSP

Mimetite-RSP is the baseband processor of a two-channel 24 GHz MFSK
blind-spot radar. It windows the hub's sample words, runs a 512-point
FFT in place on four spectra, finds peaks with two CA-CFAR detectors, pairs
the peaks of ramps A and B, measures phase differences with a CORDIC and
solves range, radial velocity and azimuth for up to 64 targets per
measurement. It is implemented flat in IHP SG13G2 at 133 MHz with twelve
SRAM macros, eight scan chains and March C- MBIST under an IEEE 1149.1 TAP.

![Placed layout](runs/layout.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`), the design review table
(`doc/design_review.rst`) and the integration notes
(`doc/integration.rst`). Runs and their records are in `runs/`.

## Status

The design is **not signed off**. The table gives each target of the
specification against the latest measured figure and the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, last sample to last target (U = 2) | 8,108 cycles | 7,414 cycles | bench `test=workload` |
| Cells, without buffers and ties | 33,000 planned, 66,000 ceiling | 33,264 | synthesis count, runs/01 |
| Setup WNS on clk at placement, slow corner | -0.375 ns | +0.128 ns | runs/01 |
| Utilization | 52% | 53.3% | runs/01 |
| Scan chains within 1% | 8 chains | 771 to 772 flops | runs/01 |
| Bench runs | all pass | 10 of 10 | `signoff --only bench` |
| Line and branch coverage | 90% | passes | `signoff --only coverage` |

Open items stand in `signoff/pending` with their figures.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the function checks of `signoff` (lock, design, bench, coverage,
mutants), the four-state reset simulation, the flow through global
placement and scan stitching, the early sign-off run on the placed database
and the floorplan and scan check. `make signoff` rebuilds every stage from a
clean checkout to GDS and runs the whole sign-off with the project's own
checks.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys
(`read_slang` built in), Verilator 5, Icarus Verilog 13, KLayout, Python 3
with NumPy, and the IHP SG13G2 PDK with its SRAM macros under
`$PDK_ROOT`.
