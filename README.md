# Mimetite-RSP

Mimetite-RSP is the baseband processor of a two-channel 24 GHz MFSK
blind-spot radar. It windows the hub's sample words, runs a 512-point FFT
in place on four spectra, finds peaks with two CA-CFAR detectors, pairs the
peaks of ramps A and B, measures phase differences with a CORDIC and
solves range, radial velocity and azimuth for up to 64 targets per
measurement. It is implemented flat in IHP SG13G2 at 133 MHz with twelve
SRAM macros, eight scan chains and March C- MBIST under an IEEE 1149.1 TAP.

![Routed block after the ECO stage, run 23](runs/23_routed.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`), the design review table
(`doc/design_review.rst`) and the integration notes for the chip team
(`doc/integration.rst`). `runs/` holds the table of runs and a record of
each run that decided something.

## Release 1.2

Release 1.2 is commit 23654a9 (tag `release-1.2`), which lands run 23 (`runs/23_release.rst`)
and hands off its ECO layout. Run 23 is one `make signoff` from an empty
build folder on a fresh clone at commit 4da67d9, with 8 threads, followed
by `make views pictures pin-nets` on that build at the same commit. The
release commit changes no flow input after 4da67d9. Release 1.1 (tag
`release-1.1`, commit 4cae367) was run 21's and release 1.0 (tag
`release-1.0`) run 20's.

The design is **signed off**. On run 23's build, `signoff run --release`
ends with `SIGNOFF PASS`. Every check passes or has nothing to judge,
`signoff/pending` is empty, and the project's own checks of floorplan, reset, MBIST, scan and
layout pass in the same `make signoff`. The sign-off run inside that
`make signoff` failed only its record check, because `runs/signoff.csv`
still held release 1.1's figures (3,463 excepted endpoints where the
unmerged netlist has 3,586). `signoff run --record`, limited to the
checks that give the recorded figures, renewed the file on the same
build before the release run.

Release 1.2 changes the following against release 1.1:

- Synthesis keeps every register of the RTL as its own flop. Release
  1.1's netlist had 130 registers merged, 80 of them address pin
  registers of two buffer wrappers each, so one flop drove two macros
  across a band. The rtl check of the final netlist now passes, its
  `tool:` row is gone from `signoff/pending`, and `make rtl-synthesis` is
  no longer a stand-in. The cost is 139 flops and 0.5% of cell area at
  synthesis.
- The ECO buffers every macro output above 90% of its capacitance or
  slew limit at slow, and its fan-out repair no longer counts antenna
  diodes as loads. The highest macro output load is 57.09 fF of 64 fF
  (89.2%), and the scan-mode bit from `tck` meets the flow's 7.5 ns
  budget.
- Tree stages over the fanout limit of 8 are split after the tree is
  built.
- The hand-off SDC files stand alone, with every clock-arrival reference
  resolved, and each corner has a late and an early Liberty model whose
  port arcs are margined to the flat timing. `make views-check` holds
  the SDC files to 5 ps and the models to 10 ps of optimism.
- The specification fixes the back-end cycle, and the bench catches 28
  of 30 mutants (26 before).

## Power recovery toward release 1.3

Release 1.2 drew 99.8 mW in the FFT phase, and the specification now
holds that figure to at most 75 mW. The RTL stops the clock of every
register bank while it cannot change (plan, section 13), and the clock
tree is built of buf_4 and buf_8 stages in place of buf_16. Trial run 26,
one `make signoff` from an empty build folder at commit 6c98e49, measures
66.6 mW with setup, hold, DRC, LVS and IR drop met. It is not a release.
Two gate trees crossed a buffer row, which broke the layout check's clk
skew (2.40 ns at slow against 0.75 ns), sign-off's clock-pin slew and
one gate output's capacitance. The flow now copies a gate into every zone
that holds one of its registers and pads gates that stay early. On the
tree database of trial run 28, with both fixes, no clock net crosses a
macro, but on its routed layout the clk skew at slow is 0.867 ns, set by
the band A wrappers' pin registers. The skew and the release run of that
flow are still to be done. The mutants check fails
with the testbench as released in 1.2 (25 of 30 against a bar of 26) and
is listed in `signoff/pending`. `runs/26_power_trials.rst` gives the
runs and the tables before and after.

| Figure, FFT phase at typ | Goal | Release 1.2, run 23 (23654a9) | Trial run 26 (6c98e49) |
|---|---|---|---|
| Power (`signoff` power) | 75 mW at most | 99.8 mW | 66.6 mW |
| Sequential | | 36.0 mW | 24.2 mW |
| Clock network | | 33.5 mW | 12.5 mW |
| Macros | | 17.6 mW | 17.6 mW |
| Combinational | | 12.7 mW | 12.4 mW |

Against release 1.2 the smaller tree buffers save about 16 mW and the
gates about 17 mW, 12 of it in the gated units' flops and the rest in
their idle leaf trees.

## Targets and results

The table gives each target of the specification against the figure of
run 23 at release 1.2.

| Target | Limit | Measured | Measured by |
|---|---|---|---|
| Latency, last sample to last target (U = 2) | 8,108 cycles | 7,415 cycles | bench `test=workload` |
| Cells without buffers and ties | 33,000 planned, 66,000 ceiling | 39,112 on the ECO layout (49,313 mapped at synthesis) | `signoff` size |
| Bench runs on RTL and the ECO netlist | all pass | 10 of 10; gate simulation 20 of 20 | `signoff` bench, gatesim |
| Line and branch coverage | 90% each | 99.5%, 98.4% | `signoff` coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | `signoff` mutants |
| Equivalence with synthesis, crossings | proved, every crossing listed | pass (6,448 registers), 15 of 15 items | `signoff` equiv, crossings |
| RTL against the final netlist | proved | pass (6,597 registers, 101 outputs, 3,388 macro inputs) | `signoff` rtl |
| Setup, slow corner, every mode | 0 ns | +0.032 ns (func, mbist, capture), +0.991 ns (shift) | `signoff` slack |
| Hold, every corner and mode | 0 ns | +0.028 ns at slow | `signoff` slack |
| Slew and capacitance | Liberty limits | none over at any corner, worst 0.514 of 0.5952 ns and 57.09 of 64 fF at slow | `signoff` electrical |
| Macro output load (own target) | 90% of a limit | 89.2% (57.09 fF), slew far below 1.0 ns | `signoff` electrical, ECO report |
| Clock-pin slew at typ | 150 ps | 86 ps | `signoff` clocks |
| clk skew (own check) | 0.75 ns | 0.614 ns at slow, 0.256 ns at fast | `check-layout` |
| Macro clock lead at slow (own check) | 0.5 to 1.0 ns | 12 of 12, 0.656 to 0.880 ns | `check-layout` |
| Clock nets across a macro (own check) | none | none of 1,433 | `check-layout` |
| Hold buffers | under 8% of cell area | 0.21% | `check-layout` |
| Outline and utilization | 3,590,000 um2 at most, 52% | 3,588,242 um2, 52.7% | `signoff` size, `check-layout` |
| Global-route overflow | 0 | 0 | run 23 global route |
| DRC, LVS | clean | 0 markers of 862 rules, LVS pass | `signoff` drc, lvs |
| Antenna | clean | 0 nets | `signoff` antenna |
| Static IR drop at the FFT-phase power | 1.6% per rail | VDD 0.596%, VSS 0.428% | `signoff` ir |
| Power in the FFT phase of the workload, typ | 75 mW (goal since release 1.2) | 99.8 mW | `signoff` power |
| Scan chains | 8 within 1% | 803 to 804 flops, shift passes on the ECO netlist | `check-scan` |
| MBIST through the TAP on the ECO netlist | pass, report a fault | pass, faults found with macro and address | `check-mbist` |
| Hand-off SDC and Liberty against flat timing | 5 ps, 10 ps of optimism | 1.4 ps, 0.0 ps | `make views-check` |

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
2 h 13 min on 8 threads in run 23, as the table shows by stage.

| Stage | Minutes |
|---|---|
| Synthesis | 1.8 |
| Floorplan | 0.4 |
| Placement | 13.3 |
| Clock tree | 21.5 |
| Global route | 8.8 |
| Detailed route | 21.0 |
| Final stage and extraction | 3.5 |
| ECO, three rounds | 23.5 |
| Sign-off run (its DRC, beside the other checks, ends last) | 33.2 |
| Own checks | 6.6 |

`make views pictures pin-nets` took a further 17 minutes on 6 threads.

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
one, and `runs/23_release.rst` gives the read-back of run 23.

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

The table gives the phases of release 1.2 (run 23) and of trial run 26
(`runs/23_power_phases.txt`, `runs/26_power_phases.txt`), with the supply
current at 1.2 V.

| Phase | Length | Run 23 | Run 26 |
|---|---|---|---|
| Acquisition, first word to FFT start | 30.75 us | 57.1 mW, 47.5 mA | 30.4 mW, 25.3 mA |
| FFT | 34.56 us | 99.5 mW, 82.9 mA | 66.4 mW, 55.3 mA |
| Back end, FFT end to last target | 20.99 us | 54.7 mW, 45.6 mA | 39.8 mW, 33.2 mA |
| Pause, last target to end of run | 0.83 us | 49.5 mW, 41.3 mA | 23.0 mW, 19.2 mA |

The FFT figures are within 0.4% of the sign-off's. At the
specification's timing, 1,024 words at 1 us and a 100 us pause, one
measurement takes 57.7 uJ on run 23's layout and 27.9 uJ on run 26's
(51.3 and 24.9 mW on average). The clock tree database of release 1.2,
read with placement parasitics, gives 99.9 mW for the FFT
(`runs/23_power_phases_cts.txt`), so a layout can be judged at that
stage. `make tree-report` lists the clock tree's cells by master and the
capacitance of its nets on any stage's database.

## Tools

The project needs these installed tools: the `signoff` command, which is
the project's sign-off, OpenROAD-flow-scripts with OpenROAD and Yosys
(`read_slang` built in), Verilator 5, Icarus Verilog 13, KLayout, Python 3
with NumPy, and the IHP SG13G2 PDK with its SRAM macros under
`$PDK_ROOT`.
