#!/usr/bin/env python3
# ============================================================================
# check_reset.py    Four-state reset simulation of the RTL top
# ============================================================================

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "lib"))
import gatesim

ROOT = gatesim.ROOT
OUTPUTS = ["tgt_valid", "apb_pready", "apb_pslverr", "irq", "tdo", "scan_out", "tdo_idle"]
UNIT_COUNTS = [2, 1]


# ============================================================================
# Sources
# ============================================================================

def rtl_files(rtl_dir):
    design = json.loads((ROOT / "design.json").read_text())
    return [rtl_dir / Path(name).name for name in design["files"]]


def macro_models():
    return gatesim.macro_wrappers() + [gatesim.sram_verilog() / name
                                       for name in gatesim.KIT_CORE_MODELS]


def drop_reset(rtl_dir, file_name, signal):
    """Remove the reset assignment of one output register in a copy."""
    path = rtl_dir / file_name
    lines = path.read_text().splitlines(keepends=True)
    pattern = re.compile(rf"^\s*{re.escape(signal)}\s*<=\s*1'b0\s*;")
    hits = [number for number, line in enumerate(lines) if pattern.match(line)]
    if len(hits) != 1:
        raise RuntimeError(f"{file_name}: {len(hits)} reset assignments of {signal}, expected 1")
    del lines[hits[0]]
    path.write_text("".join(lines))


def ungate_tdo(rtl_dir):
    """Drive tdo from the falling-edge flop alone in a copy."""
    path = rtl_dir / "rsp_tap.sv"
    text = path.read_text()
    pattern = re.compile(r"^(\s*)assign\s+tdo\s*=\s*tdo_q\s*&\s*tdo_enable\s*;", re.M)
    if len(pattern.findall(text)) != 1:
        raise RuntimeError("rsp_tap.sv: no single assign of tdo from tdo_q and tdo_enable")
    path.write_text(pattern.sub(r"\1assign tdo = tdo_q;", text))


# ============================================================================
# Simulation
# ============================================================================

def simulate(work, rtl_dir, units, tally):
    label = f"(BUTTERFLY_UNITS = {units})"
    binary = work / f"reset_u{units}.vvp"
    sources = [ROOT / "tests/reset/reset_tb.sv",
               ROOT / "tests/lib/sg13g2_and2_1.v",
               ROOT / "tests/lib/sg13g2_slgcp_1.v"]
    sources += rtl_files(rtl_dir) + macro_models()

    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        tally.result(False, f"sources {label}: missing {' '.join(missing)}")
        return
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            tally.result(False, f"tools {label}: {tool} not found")
            return

    # The kit macro wrappers select their behavioural core with FUNCTIONAL
    compile_log = work / f"compile_u{units}.log"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_tb",
               f"-Preset_tb.BUTTERFLY_UNITS={units}", "-o", str(binary)]
    command += [str(source) for source in sources]
    run = subprocess.run(command, capture_output=True, text=True)
    compile_log.write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        errors = [line for line in (run.stdout + run.stderr).splitlines() if "error" in line.lower()]
        tally.result(False, f"compile {label}: iverilog exit {run.returncode}")
        for line in errors[:10]:
            print(f"  {line}")
        return

    sim_log = work / f"sim_u{units}.log"
    try:
        run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        tally.result(False, f"simulation {label}: time-out after 600 s")
        return
    sim_log.write_text(run.stdout + run.stderr)

    reported = {}
    for line in run.stdout.splitlines():
        match = re.match(r"^(PASS|FAIL) (\w+): (.*)$", line)
        if match:
            reported[match.group(2)] = (match.group(1) == "PASS", match.group(3))
    for name in OUTPUTS:
        if name not in reported:
            tally.result(False, f"{name} {label}: no result from the simulation (see {sim_log})")
        else:
            ok, text = reported[name]
            tally.result(ok, f"{name} {label}: {text}")
    if run.returncode != 0 or not re.search(r"^RESULT \d+ passed, \d+ failed", run.stdout, re.M):
        tally.result(False, f"simulation {label}: vvp exit {run.returncode}, no RESULT line")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--drop-reset", metavar="FILE:SIGNAL",
                        help="run on a copy of the RTL in which SIGNAL loses its reset")
    parser.add_argument("--ungate-tdo", action="store_true",
                        help="run on a copy of the RTL in which tdo comes from its flop alone")
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    tally = gatesim.Tally()

    rtl_dir = arguments.rtl.resolve()
    if arguments.drop_reset or arguments.ungate_tdo:
        copy = work / "rtl_broken"
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(rtl_dir, copy)
        try:
            if arguments.drop_reset:
                file_name, signal = arguments.drop_reset.split(":")
                drop_reset(copy, file_name, signal)
                print(f"Simulating a copy of the RTL without the reset of {signal} in {file_name}")
            if arguments.ungate_tdo:
                ungate_tdo(copy)
                print("Simulating a copy of the RTL with tdo driven by its flop alone")
        except (OSError, RuntimeError, ValueError) as error:
            tally.result(False, f"patch: {error}")
            return tally.summary()
        rtl_dir = copy

    try:
        for units in UNIT_COUNTS:
            simulate(work, rtl_dir, units, tally)
    except (OSError, KeyError, ValueError) as error:
        tally.result(False, f"setup: {error}")

    return tally.summary()


if __name__ == "__main__":
    sys.exit(main())
