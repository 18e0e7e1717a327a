#!/usr/bin/env python3
# ============================================================================
# power_phases.py    Power at typ in each phase of the workload
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests/lib"))
import gatesim

SCRIPTS = ROOT / "flow/scripts"
SUPPLY_V = 1.2
PERIOD_NS = 7.5
WINDOWS = ["acquisition", "fft", "back_end", "pause"]
LABELS = {"acquisition": "acquisition", "fft": "FFT", "back_end": "back end", "pause": "pause"}
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]

# The flat netlist compiles in many small units at -O1, which takes a
# fraction of the time of Verilator's default two units at -Os
BUILD_OPTIONS = ["--output-groups", "8", "-MAKEFLAGS", "OPT_FAST=-O1"]

# Nets that the simulation may leave uncounted before the run fails
UNANNOTATED_ALLOWANCE = 20

# Specification timing of one measurement
SPEC_WORDS = 1024
SPEC_WORD_NS = 1000.0
SPEC_PAUSE_NS = 100_000.0


class Failure(Exception):
    pass


def run(command, log, env=None, timeout=3600, cwd=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env,
                                    timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {timeout} s (see {log})")
    text = log.read_text(errors="replace")
    if result.returncode != 0:
        failures = re.findall(r"^FAIL (.*)$", text, re.M)
        reason = f"{failures[-1]}, " if failures else ""
        raise Failure(f"{Path(command[0]).name}: {reason}exit {result.returncode} (see {log})")
    return text


# ============================================================================
# Simulation
# ============================================================================

def bench(binary, work):
    """The testbench on the netlist, for the window boundaries and the inputs."""
    log = work / "bench.log"
    inputs = work / "inputs.txt"
    try:
        result = subprocess.run([str(binary), "+test=workload", f"+period_ns={PERIOD_NS}",
                                 f"+power_inputs={inputs}"],
                                capture_output=True, text=True, timeout=3600, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise Failure("bench: time-out after 3600 s")
    log.write_text(result.stdout + result.stderr)
    failures = re.findall(r"^FAIL .*$", result.stdout, re.M)
    if failures:
        raise Failure(f"bench: {failures[0][5:]} (see {log})")
    if result.returncode != 0 or "BENCH PASS" not in result.stdout:
        raise Failure(f"bench: exit {result.returncode}, no BENCH PASS (see {log})")

    figures = {}
    for key, value in re.findall(r"^(?:FIGURE|PORT) (\w+) (-?[0-9.]+)$", result.stdout, re.M):
        figures[key] = float(value)
    needed = ["fft_start_ns", "fft_end_ns", "first_word_ns", "last_target_ns", "end_ns"]
    missing = [key for key in needed if key not in figures]
    words = re.search(r"^PORT words (\d+) targets (\d+)$", result.stdout, re.M)
    if missing or not words:
        raise Failure(f"bench: no {', '.join(missing) or 'word count'} in {log}")
    figures["words"], figures["targets"] = int(words.group(1)), int(words.group(2))
    return figures, inputs


def replay_model(work, netlist, cells):
    """Verilator model of the netlist alone, traced at its own level."""
    objects = work / "replay"
    control = work / "replay.vlt"
    control.write_text("`verilator_config\n"
                       + "".join(f'tracing_off -file "{path}"\n' for path in cells + gatesim.macro_wrappers()
                                 + [gatesim.sram_verilog() / name for name in gatesim.KIT_CORE_MODELS]))
    sources = [netlist] + cells + gatesim.macro_wrappers()
    sources += [gatesim.sram_verilog() / name for name in gatesim.KIT_CORE_MODELS]
    command = ["verilator", "--cc", "--exe", "--build", "--no-timing", "--trace", "--trace-underscore", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--timescale", "1ns/1ps",
               "--top-module", "mimetite_rsp", "-j", "2", "--build-jobs", "2", "-Mdir", str(objects)]
    command += BUILD_OPTIONS + [str(control), str(SCRIPTS / "power_phases.cpp")] + [str(path) for path in sources]

    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources + [SCRIPTS / "power_phases.cpp"]:
        digest.update(Path(path).read_bytes())
    stamp = work / "replay.sha256"
    binary = objects / "Vmimetite_rsp"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return binary
    stamp.unlink(missing_ok=True)
    shutil.rmtree(objects, ignore_errors=True)
    run(command, work / "replay_build.log", timeout=5400)
    if not binary.is_file():
        raise Failure(f"no replay model (see {work / 'replay_build.log'})")
    stamp.write_text(digest.hexdigest())
    return binary


def replay(binary, work, inputs, bounds, end_ns, figures):
    out = work / "activity"
    out.mkdir(exist_ok=True)
    for old in out.glob("*.act"):
        old.unlink()
    arguments = [str(binary), f"+inputs={inputs}", f"+out={out}", f"+end={round(end_ns * 1000)}"]
    for name, start, end in zip(WINDOWS, bounds, bounds[1:]):
        arguments.append(f"+window={name}:{round(start * 1000)}:{round(end * 1000)}")
    text = run(arguments, work / "replay.log")
    match = re.search(r"^REPLAY words (\d+) targets (\d+) first_word_ps (\d+) last_target_ps (\d+)$",
                      text, re.M)
    if not match:
        raise Failure(f"replay: no word and target count (see {work / 'replay.log'})")
    seen = (int(match.group(1)), int(match.group(2)), int(match.group(3)), int(match.group(4)))
    expected = (figures["words"], figures["targets"], round(figures["first_word_ns"] * 1000),
                round(figures["last_target_ns"] * 1000))
    if seen != expected:
        raise Failure(f"replay gives words, targets, first word and last target {seen}, "
                      f"the testbench {expected}")
    return out


def read_activity(path):
    """Toggles and high time (ns) per net of one window."""
    lines = path.read_text().splitlines()
    header = re.match(r"^window (\S+) (\d+) (\d+)$", lines[0]) if lines else None
    if not header:
        raise Failure(f"{path}: no window line")
    start, end = int(header.group(2)) / 1000, int(header.group(3)) / 1000
    activity = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(" ")
        try:
            toggles, high = int(fields[1]), int(fields[2]) / 1000
        except (IndexError, ValueError):
            raise Failure(f"{path}:{number}: unparsed activity line '{line}'")
        if len(fields) != 3 or high > end - start + 1e-3:
            raise Failure(f"{path}:{number}: unparsed activity line '{line}'")
        activity[fields[0]] = (toggles, high)
    return start, end, activity


# ============================================================================
# SAIF per window
# ============================================================================

def verilog_name(name):
    return name.replace("\\", "")


def saif_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def write_saif(path, start, end, drivers, activity):
    """Driver pins of every counted net, in ps."""
    duration = round((end - start) * 1000)
    by_instance = {}
    ports = []
    for net, pairs in drivers.items():
        if net not in activity:
            continue
        toggles, high = activity[net]
        t1 = round(high * 1000)
        entry = f"(T0 {duration - t1}) (T1 {t1}) (TC {toggles})"
        for instance, pin in pairs:
            if instance == "-":
                ports.append(f"    ({saif_name(pin)} {entry})")
            else:
                by_instance.setdefault(instance, []).append(f"({saif_name(pin)} {entry})")
    lines = ["(SAIFILE", "(SAIFVERSION \"2.0\")", "(DIRECTION \"backward\")",
             "(DESIGN \"mimetite_rsp\")", "(DIVIDER / )", "(TIMESCALE 1 ps)",
             f"(DURATION {duration})", "(INSTANCE mimetite_rsp"]
    if ports:
        lines += ["  (NET"] + ports + ["  )"]
    for instance, entries in by_instance.items():
        lines.append(f"  (INSTANCE {instance} (NET {' '.join(entries)}))")
    lines += [")", ")"]
    path.write_text("\n".join(lines) + "\n")
    return sum(len(entries) for entries in by_instance.values()) + len(ports)


# ============================================================================
# Report
# ============================================================================

def parse_power(text, window):
    block = re.search(rf"^WINDOW {window}$(.*?)^END {window}$", text, re.M | re.S)
    if not block:
        raise Failure(f"no power report for window {window}")
    body = block.group(1)
    groups = {}
    for group in GROUPS:
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body, re.M)
        if not match:
            raise Failure(f"window {window}: no {group} line in the power report")
        try:
            groups[group] = [float(value) * 1e3 for value in match.groups()]
        except ValueError:
            raise Failure(f"window {window}: unparsed {group} line '{match.group(0)}'")
    saif = re.search(r"^saif\s+(\d+)$", body, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", body, re.M)
    if not saif or not unannotated:
        raise Failure(f"window {window}: no activity annotation report")
    return groups, int(saif.group(1)), int(unannotated.group(1))


def report(arguments, parasitics, figures, windows, powers, annotation, signoff_mw):
    lines = [f"Generated by {arguments.command} from {arguments.odb.name}"
             + (f" with {arguments.spef.name}" if arguments.spef else "")]
    if parasitics == "spef":
        lines.append(f"Parasitics read from {arguments.spef.name}.")
    else:
        lines.append(f"Parasitics from estimate_parasitics -{parasitics}, with the layer RC fitted to the")
        lines.append("slow extraction (no typ fit exists), which puts the wire capacitance high.")
    lines.append("Liberty at typ (1.20 V, 25 C), function mode constraints, propagated clocks.")
    lines.append("Activity from a zero-delay Verilator simulation of the database's netlist in")
    lines.append(f"the testbench (+test=workload +period_ns={PERIOD_NS}), replayed on the netlist alone.")
    lines.append("")
    lines.append("Windows are taken from the run. The acquisition starts at the first sample word")
    lines.append("accepted at the input port, the FFT window is the bench's fft_start_ns to")
    lines.append("fft_end_ns, the back end ends at the last target taken at the target port, and")
    lines.append("the pause is the rest of the run to $finish (status reads and 20 idle cycles).")
    lines.append("")
    counted, driven, saif_pins, missing = annotation
    lines.append(f"Nets counted {counted}, driver pins annotated from SAIF {saif_pins} of {driven}, "
                 f"nets without a count {missing} (allowance {UNANNOTATED_ALLOWANCE}).")
    lines.append("")

    lines.append("Windows (ns)")
    lines.append(f"{'window':<12} {'start':>10} {'end':>10} {'length':>10}")
    for name in WINDOWS:
        start, end = windows[name]
        lines.append(f"{LABELS[name]:<12} {start:>10.1f} {end:>10.1f} {end - start:>10.1f}")
    lines.append("")

    lines.append("Power by group (mW)")
    lines.append(f"{'window':<12} {'sequential':>10} {'clock':>10} {'macro':>10} {'combin.':>10} "
                 f"{'total':>10} {'mA at 1.2V':>11}")
    for name in WINDOWS:
        group = powers[name]
        total = group["Total"][3]
        lines.append(f"{LABELS[name]:<12} {group['Sequential'][3]:>10.3f} {group['Clock'][3]:>10.3f} "
                     f"{group['Macro'][3]:>10.3f} {group['Combinational'][3]:>10.3f} {total:>10.3f} "
                     f"{total / SUPPLY_V:>11.2f}")
    lines.append("")

    lines.append("Power by kind (mW)")
    lines.append(f"{'window':<12} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10}")
    for name in WINDOWS:
        internal, switching, leakage, total = powers[name]["Total"]
        lines.append(f"{LABELS[name]:<12} {internal:>10.3f} {switching:>10.3f} {leakage:>10.4f} {total:>10.3f}")
    lines.append("")

    # Energy of one measurement
    energy = {name: powers[name]["Total"][3] * (windows[name][1] - windows[name][0]) * 1e-3
              for name in WINDOWS}
    length = {name: windows[name][1] - windows[name][0] for name in WINDOWS}
    pause_mw = powers["pause"]["Total"][3]
    acquisition_ns = SPEC_WORDS * SPEC_WORD_NS
    spec = {
        "acquisition": energy["acquisition"] + pause_mw * (acquisition_ns - length["acquisition"]) * 1e-3,
        "fft": energy["fft"],
        "back_end": energy["back_end"],
        "pause": pause_mw * (SPEC_PAUSE_NS - length["fft"] - length["back_end"]) * 1e-3,
    }
    spec_length = {"acquisition": acquisition_ns, "fft": length["fft"], "back_end": length["back_end"],
                   "pause": SPEC_PAUSE_NS - length["fft"] - length["back_end"]}
    if spec_length["pause"] < 0 or acquisition_ns < length["acquisition"]:
        raise Failure("the workload's phases are longer than the specification's timing")

    lines.append("Energy of one measurement (nJ). The specification timing holds 1,024 sample")
    lines.append("words at 1 us, with the pause power between the words, and a pause of 100 us")
    lines.append("that holds the FFT and the back end.")
    lines.append(f"{'window':<12} {'workload':>10} {'length us':>10} {'specif.':>10} {'length us':>10}")
    for name in WINDOWS:
        lines.append(f"{LABELS[name]:<12} {energy[name]:>10.1f} {length[name] / 1e3:>10.3f} "
                     f"{spec[name]:>10.1f} {spec_length[name] / 1e3:>10.3f}")
    total_workload = sum(energy.values())
    total_spec = sum(spec.values())
    workload_us = sum(length.values()) / 1e3
    spec_us = sum(spec_length.values()) / 1e3
    lines.append(f"{'total':<12} {total_workload:>10.1f} {workload_us:>10.3f} {total_spec:>10.1f} {spec_us:>10.3f}")
    lines.append(f"{'mean mW':<12} {total_workload / workload_us:>10.3f} {'':>10} {total_spec / spec_us:>10.3f}")
    lines.append("")

    fft_mw = powers["fft"]["Total"][3]
    if signoff_mw:
        difference = 100.0 * (fft_mw - signoff_mw) / signoff_mw
        lines.append(f"FFT window {fft_mw:.3f} mW against the sign-off's power_mw {signoff_mw:.3f} mW: "
                     f"{difference:+.2f}%.")
    lines.append(f"Bench figures: fft_start_ns {figures['fft_start_ns']:.0f}, fft_end_ns "
                 f"{figures['fft_end_ns']:.0f}, {figures['words']} words, {figures['targets']} targets.")
    return "\n".join(lines) + "\n"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--spef", type=Path)
    parser.add_argument("--sdc", type=Path, default=ROOT / "flow/sdc/mimetite_rsp_func.sdc")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--signoff-report", type=Path, help="report.json of a sign-off run")
    parser.add_argument("--command", default="flow/scripts/power_phases.py")
    parser.add_argument("--shift-end-ns", type=float, default=0.0,
                        help="move the end of the last window by this much, for the self-test")
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, DB=str(arguments.odb.resolve()), WORK=str(work))
    for path in [arguments.odb, arguments.sdc] + ([arguments.spef] if arguments.spef else []):
        if not path.is_file():
            raise Failure(f"{path} not found")
    if not os.environ.get("TYP_LIB_FILES"):
        raise Failure("TYP_LIB_FILES is not set")

    # Netlist and drivers from the database
    run(["openroad", "-no_splash", "-exit", str(SCRIPTS / "power_phases.tcl")], work / "netlist.log",
        env=dict(environment, STEP="netlist"))
    parasitics = "spef" if arguments.spef else (work / "routes.txt").read_text().strip()
    drivers = {}
    for line in (work / "drivers.tsv").read_text().splitlines():
        fields = line.split("\t")
        pairs = list(zip(fields[1::2], fields[2::2]))
        name = verilog_name(fields[0])
        if name in drivers:
            raise Failure(f"nets {fields[0]} and another both read {name} in the netlist")
        drivers[name] = pairs

    # Testbench run for the boundaries and the inputs
    tally = gatesim.Tally()
    cells = gatesim.cell_models(work, tally)
    if cells is None:
        raise Failure("no cell models")
    sources = [SCRIPTS / "power_phases.sv", ROOT / "tb/mimetite_rsp_tb.sv", ROOT / "tb/rsp_tb_stream_check.sv",
               work / "netlist.v"] + cells + gatesim.macro_wrappers()
    sources += [gatesim.sram_verilog() / name for name in gatesim.KIT_CORE_MODELS]
    binary = gatesim.verilate("mimetite_rsp_tb", sources, work, tally, BUILD_OPTIONS)
    if binary is None:
        raise Failure(f"no testbench model (see {work / 'build.log'})")
    figures, inputs = bench(binary, work)
    bounds = [figures["first_word_ns"], figures["fft_start_ns"], figures["fft_end_ns"],
              figures["last_target_ns"], figures["end_ns"] + arguments.shift_end_ns]
    if any(later <= earlier for earlier, later in zip(bounds, bounds[1:])) or bounds[0] <= 0:
        raise Failure(f"windows out of order or empty: boundaries {bounds} ns")

    # The netlist alone replays the inputs and counts each net, because
    # Verilator 5.046 stops with an internal error (V3Localize) when the
    # testbench is built with tracing on. The replay has no delays, which
    # leaves out only the 1 ps output delay of the scan lockup latches.
    model = replay_model(work, work / "netlist.v", cells)
    activity_dir = replay(model, work, inputs, bounds, figures["end_ns"], figures)

    # Activity to SAIF
    windows = {}
    counted = set()
    driven = sum(len(pairs) for pairs in drivers.values())
    for name in WINDOWS:
        path = activity_dir / f"{name}.act"
        if not path.is_file():
            raise Failure(f"window {name}: no activity written ({path})")
        start, end, activity = read_activity(path)
        if end <= start:
            raise Failure(f"window {name} is empty ({start} to {end} ns)")
        windows[name] = (start, end)
        counted = set(activity)
        missing = [net for net, pairs in drivers.items() if pairs and net not in activity]
        if len(missing) > UNANNOTATED_ALLOWANCE:
            raise Failure(f"{len(missing)} driven nets have no count, more than {UNANNOTATED_ALLOWANCE}: "
                          f"{' '.join(missing[:5])}")
        written = write_saif(work / f"{name}.saif", start, end, drivers, activity)
        if written < driven - UNANNOTATED_ALLOWANCE:
            raise Failure(f"window {name}: {written} SAIF entries for {driven} driver pins")

    # Power per window
    text = run(["openroad", "-no_splash", "-exit", str(SCRIPTS / "power_phases.tcl")], work / "power.log",
               env=dict(environment, STEP="power", PARASITICS=parasitics, SDC=str(arguments.sdc.resolve()),
                        SPEF=str(arguments.spef.resolve()) if arguments.spef else "",
                        WINDOWS=" ".join(WINDOWS)))
    powers = {}
    for name in WINDOWS:
        powers[name], saif_pins, _ = parse_power(text, name)
        if saif_pins < driven - UNANNOTATED_ALLOWANCE:
            raise Failure(f"window {name}: OpenROAD annotated {saif_pins} of {driven} driver pins")

    annotation = (len(counted & set(drivers)), driven, saif_pins, len(missing))
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    signoff_mw = None
    if arguments.signoff_report:
        signoff_mw = json.loads(arguments.signoff_report.read_text())["figures"]["power_mw"]
    arguments.out.write_text(report(arguments, parasitics, figures, windows, powers, annotation, signoff_mw))
    print(arguments.out.read_text())


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL power_phases: {failure}", file=sys.stderr)
        sys.exit(1)
