# Mimetite-RSP

Mimetite-RSP is the baseband processor of a two-channel 24 GHz MFSK
blind-spot radar. It windows the hub's sample words, runs a 512-point FFT
in place on four spectra, finds peaks with two CA-CFAR detectors, pairs the
peaks of ramps A and B, measures phase differences with a CORDIC and
solves range, radial velocity and azimuth for up to 64 targets per
measurement. It is implemented flat in IHP SG13G2 at 133 MHz with twelve
SRAM macros, eight scan chains and March C- MBIST under an IEEE 1149.1 TAP.

![Routed block after the ECO stage, run 31](runs/31_routed.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`), the design review table
(`doc/design_review.rst`) and the integration notes for the chip team
(`doc/integration.rst`). `runs/` holds the table of runs and a record of
each run that decided something.

## Release 1.3

Release 1.3 is tag `release-1.3`, which lands run 31 (`runs/31_release.rst`)
and hands off its ECO layout. It brings the FFT-phase power from release
1.2's 99.8 mW to 66.9 mW, under the specification's goal of 75 mW, by
clock gating (plan, section 13) and a clock tree of buf_4 and buf_8
stages in place of buf_16.

How it was built: run 30 is one `make signoff` from an empty build folder
on a fresh clone at commit 1598869, with 8 threads. Its sign-off run
failed one capacitance item by 0.2 fF, which the ECO script had not
treated (commit 3e3b484 fixes that). Run 31 is `make signoff` at commit
3e3b484 on a copy of run 30's build folder: the content stamps of every
stage up to the final extraction were unchanged, so it reran the ECO,
the sign-off run and the own checks only. Release 1.3 is therefore not
one `make signoff` from an empty folder at a single commit. Its stages
up to the final extraction come from run 30, which was built from an
empty folder, and trial run 29 gave the same ECO reports as run 30, so
the flow repeats exactly at a fixed commit. `make views pictures pin-nets` ran on run 31's build at
3e3b484, and the commits after it change no flow input.

The design is **not signed off**. On run 31's build, `signoff run
--release` ends `SIGNOFF FAIL` with 29 checks passed and one failed,
mutants, whose pending row counts as a failure in a release run
(`runs/31_signoff_release.txt`). Every other check passes or has
nothing to judge, and the project's own checks of floorplan, reset,
MBIST, scan and layout pass. The mutants check fails with the testbench
as released in 1.2, which this release does not change: it catches 25 of
the 30 mutants drawn from the gated RTL against a bar of 26. The five
survivors are argued in `runs/rtl_freeze.rst` (section 5), the check
stands on `signoff/pending`, and a test that observes the clock gates is
the first item of the testbench's next change.

| Figure, FFT phase at typ | Goal | Release 1.2, run 23 (23654a9) | Release 1.3, run 31 (3e3b484) |
|---|---|---|---|
| Power (`signoff` power) | 75 mW at most | 99.8 mW | 66.9 mW |
| Sequential | | 36.0 mW | 24.2 mW |
| Clock network | | 33.5 mW | 12.7 mW |
| Macros | | 17.6 mW | 17.6 mW |
| Combinational | | 12.7 mW | 12.5 mW |

The saving by item, estimated from the tables of runs 23, 24 and 26
(`runs/26_power_trials.rst`, section 2): the smaller tree buffers about
16 mW, the gates about 17 mW, 12 of it in the gated units' flops and the
rest in their idle leaf trees.

Release 1.3 changes the following against release 1.2:

- Every register bank that cannot change in a phase is behind a clock
  gate fed from an enable register loaded a cycle ahead (plan, section
  13); 4,472 of 6,357 clk flops are gated in run 26's synthesis, whose
  RTL release 1.3 keeps.
- The tree is built of buf_4 leaves and buf_4 or buf_8 stages; each gate
  is copied into every zone that holds any of its registers, fed from the
  trunk stage that brings its registers nearest the ungated ones, and
  padded where it stays early; each macro clock goes through a feed
  buffer at its tree net's driver (DR-52 to DR-55). The tree stage takes
  33 minutes (73 in trial run 26).
- The ECO treats every cell output above 97% of its capacitance limit.
- `make power-tables`, `make power-phases` and `make tree-report` give
  the power by group, unit and cell, the power in each phase of the
  workload, and the clock tree's cells and capacitance.

Release 1.2 (tag `release-1.2`, commit 23654a9, run 23) was signed off
with `SIGNOFF PASS`; release 1.1 (tag `release-1.1`) was run 21's and
release 1.0 (tag `release-1.0`) run 20's.

## Targets and results

The table gives each target of the specification against the figure of
run 31 at release 1.3.

| Target | Limit | Measured | Measured by |
|---|---|---|---|
| Latency, last sample to last target (U = 2) | 8,108 cycles | 7,415 cycles | bench `test=workload` |
| Cells without buffers and ties | 33,000 planned, 66,000 ceiling | 39,144 on the ECO layout (49,251 mapped at synthesis) | `signoff` size |
| Bench runs on RTL and the ECO netlist | all pass | 10 of 10; gate simulation 20 of 20 | `signoff` bench, gatesim |
| Line and branch coverage | 90% each | 99.5%, 98.5% | `signoff` coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | **25 of 30** (open, on `signoff/pending`), 20 of 20 | `signoff` mutants |
| Equivalence with synthesis, crossings | proved, every crossing listed | pass (6,478 registers), 15 of 15 items | `signoff` equiv, crossings |
| RTL against the final netlist | proved | pass (6,627 registers, 101 outputs, 3,388 macro inputs) | `signoff` rtl |
| Setup, slow corner, every mode | 0 ns | +0.045 ns (func, mbist, capture), +0.629 ns (shift) | `signoff` slack |
| Hold, every corner and mode | 0 ns | +0.027 ns at fast | `signoff` slack |
| Slew and capacitance | Liberty limits | none over at any corner, worst 0.4725 of 0.5952 ns and 55.6 of 64 fF at slow | `signoff` electrical |
| Macro output load (own target) | 90% of a limit | 86.9% (55.6 fF), slew far below 1.0 ns | `signoff` electrical, ECO report |
| Clock-pin slew at typ | 150 ps | 121 ps | `signoff` clocks |
| clk skew (own check) | 0.75 ns | 0.599 ns at slow, 0.248 ns at fast | `check-layout` |
| Macro clock lead at slow (own check) | 0.5 to 1.0 ns | 12 of 12, 0.616 to 0.796 ns | `check-layout` |
| Clock nets across a macro (own check) | none | none of 1,760 | `check-layout` |
| Hold buffers | under 8% of cell area | 0.45% | `check-layout` |
| Outline and utilization | 3,590,000 um2 at most, 52% | 3,588,242 um2, 52.0% | `signoff` size, `check-layout` |
| Global-route overflow | 0 | 0 | run 30 global route |
| DRC, LVS | clean | 0 markers of 862 rules, LVS pass | `signoff` drc, lvs |
| Antenna | clean | 0 nets | `signoff` antenna |
| Static IR drop at the FFT-phase power | 1.6% per rail | VDD 0.315%, VSS 0.305% | `signoff` ir |
| Power in the FFT phase of the workload, typ | 75 mW (goal since release 1.2) | 66.9 mW | `signoff` power, goals |
| Scan chains | 8 within 1% | 807 flops each, shift passes on the ECO netlist | `check-scan` |
| MBIST through the TAP on the ECO netlist | pass, report a fault | pass, faults found with macro and address | `check-mbist` |
| Hand-off SDC and Liberty against flat timing | 5 ps, 10 ps of optimism | 2.8 ps, 0.1 ps | `make views-check` |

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
failing on a bad input. A whole run from an empty build folder took
2 h 18 min on 8 threads in run 30, as the table shows by stage.

| Stage | Minutes |
|---|---|
| Synthesis | 1.2 |
| Floorplan | 0.3 |
| Placement | 8.1 |
| Clock tree | 33.0 |
| Global route | 8.7 |
| Detailed route | 22.0 |
| Final stage and extraction | 3.1 |
| ECO, three rounds | 22.8 |
| Sign-off run (its DRC, beside the other checks, ends last) | 32.7 |
| Own checks | 6.5 |

`make views pictures pin-nets` took a further 16 minutes on 6 threads in run 31.

## Hand-off views

`make views` writes the views for chip integration from the ECO database
into `build/mimetite_rsp/views/` and reads each one back in the tool that
takes it (`make views-check`, report `read_back.rpt`):

| View | File |
|---|---|
| GDS with the SRAM layouts, as signed off | `mimetite_rsp.gds` |
| LEF abstract with antenna figures | `mimetite_rsp.lef` |
| Liberty at slow, typ and fast, late for setup and early for hold, margined to the flat timing | `mimetite_rsp_{slow,typ,fast}.lib`, `mimetite_rsp_{slow,typ,fast}_early.lib` |
| Netlist with and without supply pins | `mimetite_rsp_pg.v`, `mimetite_rsp.v` |
| SPEF per corner | `mimetite_rsp_{slow,typ,fast}.spef` |
| SDC per mode, standing alone | `mimetite_rsp_{func,mbist,shift,capture}.sdc` |
| Model against flat timing, per port | `model_vs_flat.txt` |
| Pin table, checked against the hub order | `mimetite_rsp_pins.csv` |

The read-back holds each SDC's port slacks within 5 ps of the signed-off
constraints and each model within 10 ps of optimism against the flat
netlist with its parasitics, and `make views-check-selftest` shows both
comparisons failing on altered views. `make pictures` draws the routed
layout and the units, and `make pin-nets` reports each macro's pin
register nets. No view is committed. `doc/integration.rst` describes each
one, and `runs/31_release.rst` gives the read-back of run 31.

## Power

`make power-tables` reads a sign-off run (`SIGNOFF_RUN`, by default
`build/signoff/mimetite_rsp`) and tabulates its FFT-phase power by group,
by unit, by cell type and over the clock tree cells. `make power-phases`
gives the power at typ in each phase of the workload for any layout
database (`ODB`, by default the ECO layout with its typ SPEF, or `SPEF`
given). The testbench runs the workload on the database's netlist, the
recorded inputs are replayed on the netlist alone to count each net's
toggles and high time, and OpenROAD reports the power of each window from
one SAIF file per window. A database without a SPEF is read with
parasitics estimated from its global route, or from its placement. Both
reports go to `build/mimetite_rsp/power/`, and
`make power-phases-selftest` shows the script failing on a window that
ends after the run.

The table gives the phases of release 1.2 (run 23) and of release 1.3
(run 31) (`runs/23_power_phases.txt`, `runs/31_power_phases.txt`), with
the supply current at 1.2 V.

| Phase | Length | Run 23 | Run 31 |
|---|---|---|---|
| Acquisition, first word to FFT start | 30.75 us | 57.1 mW, 47.5 mA | 30.7 mW, 25.6 mA |
| FFT | 34.56 us | 99.5 mW, 82.9 mA | 66.7 mW, 55.6 mA |
| Back end, FFT end to last target | 20.99 us | 54.7 mW, 45.6 mA | 39.9 mW, 33.2 mA |
| Pause, last target to end of run | 0.83 us | 49.5 mW, 41.3 mA | 23.3 mW, 19.4 mA |

The FFT figures are within 0.4% of the sign-off's. At the
specification's timing, 1,024 words at 1 us and a 100 us pause, one
measurement takes 57.7 uJ on run 23's layout and 28.3 uJ on run 31's
(51.3 and 25.1 mW on average). The clock tree database of release 1.2,
read with placement parasitics, gives 99.9 mW for the FFT
(`runs/23_power_phases_cts.txt`), so a layout can be judged at that
stage. `make tree-report` lists the clock tree's cells by master and the
capacitance of its nets on any stage's database
(`runs/23_tree_report.txt`, `runs/31_tree_report.txt`).

## Tools

The project needs these installed tools: the `signoff` command, which is
the project's sign-off, OpenROAD-flow-scripts with OpenROAD and Yosys
(`read_slang` built in), Verilator 5, Icarus Verilog 13, KLayout, Python 3
with NumPy, and the IHP SG13G2 PDK with its SRAM macros under
`$PDK_ROOT`.
