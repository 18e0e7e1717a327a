# Mimetite-RSP

Mimetite-RSP is the baseband processor of a two-channel 24 GHz MFSK
blind-spot radar. It windows the hub's sample words, runs a 512-point FFT
in place on four spectra, finds peaks with two CA-CFAR detectors, pairs the
peaks of ramps A and B, measures phase differences with a CORDIC and
solves range, radial velocity and azimuth for up to 64 targets per
measurement. It is implemented flat in IHP SG13G2 at 133 MHz with twelve
SRAM macros, eight scan chains and March C- MBIST under an IEEE 1149.1 TAP.

![Routed block after the ECO stage, run 21](runs/21_routed.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`), the design review table
(`doc/design_review.rst`) and the integration notes for the chip team
(`doc/integration.rst`). `runs/` holds the table of runs and a record of
each run that decided something.

## Release 1.1

Release 1.1 is commit 4cae367 (tag `release-1.1`), which lands run 21
(`runs/21_closure.rst`) and hands off its ECO layout; release 1.0 (tag `release-1.0`, commit e7a61b6)
was run 20's. Run 21 is a whole run from an empty build folder on a fresh
clone: `make final` at 539babb and `make signoff` at a3740c6, which
changes only the ECO stage. The release commit changes no flow input
after a3740c6. The design is **not signed off**: on run 21's build
`signoff run --record` ends with `SIGNOFF OPEN`, and the one check that
stays open is on `signoff/pending`:

- the rtl check of the final netlist, a fault of the check (a `tool:`
  row): it finds no partner for 130 registers that synthesis merged once
  the resizer has swapped the commutative inputs of 68 gates at global
  route. Those swaps alone, applied to the tree database on which the
  check passes, make it fail (run 21, section 4). The equiv check proves
  the final netlist equal to the synthesised one, and
  `make rtl-synthesis`, the rtl check on the synthesised netlist, stands
  in and passes.

Everything else passes: setup and hold in all four modes at every
corner, slew, capacitance and fanout at every corner, clock slew, DRC,
LVS, antennas, IR drop, equivalence, crossings, gate simulation, coverage
and mutants, and the project's own checks of floorplan, reset, MBIST,
scan and clocks. The slew and capacitance pins that release 1.0 left
open are closed in run 21: the ECO now buffers each macro's pins on
their own, and its second round, which reads the extraction of the first
round's layout, found no pin left over a limit and stopped (run 21,
section 2).

## Targets and results

The table gives each target of the specification against the figure of
run 21 at release 1.1.

| Target | Limit | Measured | Measured by |
|---|---|---|---|
| Latency, last sample to last target (U = 2) | 8,108 cycles | 7,415 cycles | bench `test=workload` |
| Cells without buffers and ties | 33,000 planned, 66,000 ceiling | 38,852 on the ECO layout (48,968 mapped at synthesis) | `signoff` size |
| Bench runs on RTL and the ECO netlist | all pass | 10 of 10; gate simulation 20 of 20 | `signoff` bench, gatesim |
| Line and branch coverage | 90% each | 99.5%, 98.4% | `signoff` coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | `signoff` mutants |
| Equivalence with synthesis, crossings | proved, every crossing listed | pass (6,321 registers), 15 of 15 items | `signoff` equiv, crossings |
| RTL against the final netlist | proved | fails on 130 merged registers after the resizer's pin swaps (open, `tool:`); passes on the synthesised netlist | `signoff` rtl, `make rtl-synthesis` |
| Setup, slow corner, every mode | 0 ns | +0.145 ns (func, mbist, capture), +0.960 ns (shift) | `signoff` slack |
| Hold, every corner and mode | 0 ns | +0.039 ns at fast | `signoff` slack |
| Slew and capacitance | Liberty limits | none over at any corner, worst 0.5263 of 0.5952 ns and 63.4 of 64 fF at slow | `signoff` electrical |
| Clock-pin slew at typ | 150 ps | 76 ps | `signoff` clocks |
| clk skew (own check) | 0.75 ns | 0.529 ns at slow, 0.240 ns at fast | `check-layout` |
| Macro clock lead at slow (own check) | 0.5 to 1.0 ns | 12 of 12, 0.673 to 0.932 ns | `check-layout` |
| Clock nets across a macro (own check) | none | none of 1,449 | `check-layout` |
| Hold buffers | under 8% of cell area | 0.17% | `check-layout` |
| Outline and utilization | 3,590,000 um2 at most, 52% | 3,588,242 um2, 52.5% | `signoff` size, `check-layout` |
| Global-route overflow | 0 | 0 | run 21 global route |
| DRC, LVS | clean | 0 markers of 862 rules, LVS pass | `signoff` drc, lvs |
| Antenna | clean | 0 nets | `signoff` antenna |
| Static IR drop at the FFT-phase power | 1.6% per rail | VDD 0.507%, VSS 0.422% | `signoff` ir |
| Power on the workload, typ | estimate | 99.5 mW | `signoff` power |
| Scan chains | 8 within 1% | 787 to 788 flops, shift passes on the ECO netlist | `check-scan` |
| MBIST through the TAP on the ECO netlist | pass, report a fault | pass, faults found with macro and address | `check-mbist` |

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
when the content of its inputs changes. `make signoff` runs the whole
flow, the sign-off and every own check (`check-floorplan`,
`check-reset`, `check-mbist`, `check-scan`, `check-layout` and
`rtl-synthesis`); each own check has a `-selftest` target that shows it
failing on a bad input. A whole run from an empty build folder took about
two hours on 8 threads (run 21: 54 minutes to `make final`, 59 for the
ECO, the sign-off and the own checks).

## Hand-off views

`make views` writes the views for chip integration from the ECO database
into `build/mimetite_rsp/views/` and reads each one back in the tool that
takes it (`make views-check`, report `read_back.rpt`):

| View | File |
|---|---|
| GDS with the SRAM layouts, as signed off | `mimetite_rsp.gds` |
| LEF abstract with antenna figures | `mimetite_rsp.lef` |
| Liberty at slow, typ and fast | `mimetite_rsp_{slow,typ,fast}.lib` |
| Netlist with and without supply pins | `mimetite_rsp_pg.v`, `mimetite_rsp.v` |
| SPEF per corner | `mimetite_rsp_{slow,typ,fast}.spef` |
| SDC per mode | `mimetite_rsp_{func,mbist,shift,capture}.sdc` |
| Pin table, checked against the hub order | `mimetite_rsp_pins.csv` |

No view is committed. `doc/integration.rst` describes each one, and
`runs/21_closure.rst` gives the read-back of run 21.

## Tools

The project needs these installed tools: the `signoff` command, which is
the project's sign-off, OpenROAD-flow-scripts with OpenROAD and Yosys
(`read_slang` built in), Verilator 5, Icarus Verilog 13, KLayout, Python 3
with NumPy, and the IHP SG13G2 PDK with its SRAM macros under
`$PDK_ROOT`.
