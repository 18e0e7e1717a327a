#!/usr/bin/env python3
# ============================================================================
# check_scan.py    Scan shift and capture through every chain
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "lib"))
import gatesim

ROOT = gatesim.ROOT
CHAIN_COUNT = 8
EXTRA_SHIFTS = 64
MINIMUM_OVERLAP = 32

SCAN_FLOPS = re.compile(r"^sg13g2_sdf")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate)")
LOCKUP = re.compile(r"^sg13g2_dllrq")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO"}

# Read register bit k of the window wrapper captures, in scan mode, the
# XOR of these pin registers
FOLD_WRAPPER = "u_mem_window"
FOLD_WIDTH = 16


def fold_sources(bit):
    sources = [("wr_data_q", bit)]
    if bit < 8:
        sources.append(("addr_q", bit))
    if bit == 8:
        sources.append(("rd_en_q", None))
    if bit == 9:
        sources.append(("wr_en_q", None))
    return sources


# ============================================================================
# Chain description
# ============================================================================

def read_chains(path):
    """Element lists ('chain index instance domain') or the flow's summary."""
    elements = {}
    summary = {}
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("#")[0].strip()
        if not text or text.startswith("chain ") or re.match(r"^\d+ flops in \d+ chains", text):
            continue
        element = re.match(r"^(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$", text)
        row = re.match(r"^(\d+)\s+(\d+)\s+(\d+)\s+(.*?)\s*(\S+)\s*/\s*(\S+)$", text)
        if element:
            chain, index, instance = int(element.group(1)), int(element.group(2)), element.group(3)
            elements.setdefault(chain, {})[index] = clean(instance)
        elif row:
            summary[int(row.group(1))] = {"length": int(row.group(2)),
                                          "head": clean(row.group(5)),
                                          "tail": clean(row.group(6))}
        else:
            problems.append(f"line {number} not understood: {text}")

    if elements and summary:
        problems.append("mixes element lines and summary rows")
    chains = {}
    for chain, members in elements.items():
        if sorted(members) != list(range(len(members))):
            problems.append(f"chain {chain}: indices are not 0 to {len(members) - 1}")
        chains[chain] = {"length": len(members),
                         "order": [members[index] for index in sorted(members)]}
    for chain, row in summary.items():
        chains[chain] = dict(row, order=None)
    if sorted(chains) != list(range(CHAIN_COUNT)):
        problems.append(f"lists chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    return chains, problems


# ============================================================================
# Netlist
# ============================================================================

NET = r"(\\\S+\s|[^()]*)"


# OpenROAD may keep escaped brackets in instance names
def clean(name):
    return name.strip().replace("\\", "")


def read_netlist(path):
    """Cells and connections of the first module that has scan_out ports."""
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+([A-Za-z_][\w$]*)\s*\((.*?)\bendmodule", text, re.S)
    body = next((body for name, body in modules if name == "mimetite_rsp"), None)
    if body is None:
        raise ValueError("module mimetite_rsp not found")

    cells = {}
    pins = {}
    spans = {}
    aliases = {}
    keywords = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}
    position = text.find(body)
    for match in re.finditer(r"[^;]+;", body):
        statement = match.group(0)
        head = statement.split(None, 1)[0] if statement.split() else ""
        if head in keywords:
            continue
        if head == "assign":
            assign = re.match(r"\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", statement)
            if assign:
                aliases[clean(assign.group(1))] = clean(assign.group(2))
            continue
        instance = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$",
                            statement, re.S)
        if not instance:
            continue
        cell, name, connections = instance.groups()
        name = clean(name)
        cells[name] = cell
        pins[name] = {pin: clean(net) for pin, net in
                      re.findall(r"\.([\w$]+)\s*\(\s*" + NET + r"\s*\)", connections)}
        spans[name] = (position + match.start(), position + match.end())
    return {"text": text, "cells": cells, "pins": pins, "spans": spans, "aliases": aliases}


def trace_chain(netlist, chain):
    """Scan flops from scan_in to the output gate, following SCD."""
    cells, pins, aliases = netlist["cells"], netlist["pins"], netlist["aliases"]
    driver = {}
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)

    gate = f"u_scan_out_and_{chain}"
    if gate not in pins or "A" not in pins[gate]:
        raise ValueError(f"instance {gate} not found")
    net = pins[gate]["A"]
    order = []
    lockups = 0
    for _ in range(len(cells) + 1):
        while net in aliases and net not in driver:
            net = aliases[net]
        if net == f"scan_in[{chain}]":
            order.reverse()
            return order, lockups
        if net not in driver:
            raise ValueError(f"net {net} has no driver")
        name, pin = driver[net]
        cell = cells[name]
        if SCAN_FLOPS.match(cell) and pin == "Q":
            order.append(name)
            net = pins[name].get("SCD", "")
        elif PASS_THROUGH.match(cell):
            net = pins[name].get("A", "")
        elif LOCKUP.match(cell):
            lockups += 1
            net = pins[name].get("D", "")
        else:
            raise ValueError(f"passes {cell} {name} pin {pin}")
    raise ValueError("loops without reaching scan_in")


def swap_scan_inputs(netlist, first, second, target):
    """Copy of the netlist with the SCD connections of two flops exchanged."""
    text = netlist["text"]
    pattern = re.compile(r"\.SCD\s*\(\s*" + NET + r"\s*\)")
    found = {}
    for name in (first, second):
        start, end = netlist["spans"][name]
        matches = list(pattern.finditer(text, start, end))
        if len(matches) != 1:
            raise ValueError(f"{name}: {len(matches)} SCD connections")
        found[name] = matches[0]
    edits = [(found[first], found[second].group(0)), (found[second], found[first].group(0))]
    for match, replacement in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
        text = text[:match.start()] + replacement + text[match.end():]
    target.write_text(text)


# ============================================================================
# Simulation results
# ============================================================================

def returned_after(pattern_in, pattern_out):
    """Smallest delay at which the output repeats the input."""
    cycles = len(pattern_in)
    for delay in range(cycles - MINIMUM_OVERLAP + 1):
        if pattern_out[delay:] == pattern_in[:cycles - delay]:
            return delay
    return None


def check_capture(orders, patterns, tally):
    stem = re.compile(rf"^{FOLD_WRAPPER}\.(\w+?)(?:\[(\d+)\])?(?:\$.*)?$")
    place = {}
    for chain, order in orders.items():
        for position, name in enumerate(order):
            match = stem.match(name)
            if match:
                bit = int(match.group(2)) if match.group(2) is not None else None
                place[(match.group(1), bit)] = (chain, position)

    missing = []
    wrong = []
    for bit in range(FOLD_WIDTH):
        register = ("rd_data", bit)
        sources = fold_sources(bit)
        absent = [key for key in [register] + sources if key not in place]
        if absent:
            missing += [f"{name}[{index}]" if index is not None else name for name, index in absent]
            continue

        # After the load, position j holds the bit driven j shifts before
        # its end. After the capture, position j leaves at unload cycle L-1-j.
        expected = 0
        for key in sources:
            chain, position = place[key]
            shifted_in = patterns[chain]["in"]
            expected ^= int(shifted_in[len(shifted_in) - 1 - position])
        chain, position = place[register]
        length = len(orders[chain])
        observed = int(patterns[chain]["unload"][length - 1 - position])
        if observed != expected:
            wrong.append(f"rd_data[{bit}] = {observed}, fold {expected}")

    label = f"capture {FOLD_WRAPPER}"
    if missing:
        tally.result(False, f"{label}: not in any chain: {' '.join(sorted(set(missing)))}")
    elif wrong:
        tally.result(False, f"{label}: {len(wrong)} of {FOLD_WIDTH} bits wrong, {'; '.join(wrong[:4])}")
    else:
        tally.result(True, f"{label}: all {FOLD_WIDTH} read register bits took the fold of their pin registers")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--swap", action="store_true",
                        help="swap the scan inputs of two flops of chain 0 in a copy of the netlist")
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    tally = gatesim.Tally()

    # Inputs
    for path in (arguments.netlist, arguments.chains):
        if not path.is_file():
            tally.result(False, f"inputs: {path} not found")
    if tally.failed:
        return tally.summary()

    chains, problems = read_chains(arguments.chains)
    for problem in problems:
        tally.result(False, f"chain description: {problem}")
    if problems:
        return tally.summary()

    try:
        netlist = read_netlist(arguments.netlist)
    except (OSError, ValueError) as error:
        tally.result(False, f"netlist: {error}")
        return tally.summary()
    netlist_path = arguments.netlist.resolve()

    if arguments.swap:
        order = chains[0]["order"]
        if order is None:
            try:
                order, _ = trace_chain(netlist, 0)
            except ValueError as error:
                tally.result(False, f"swap: chain 0 {error}")
                return tally.summary()
        if len(order) < 4:
            tally.result(False, f"swap: chain 0 has {len(order)} flops")
            return tally.summary()
        first, second = order[len(order) // 2], order[len(order) // 2 + 1]
        netlist_path = work / "swapped.v"
        try:
            swap_scan_inputs(netlist, first, second, netlist_path)
            netlist = read_netlist(netlist_path)
        except (OSError, ValueError, KeyError) as error:
            tally.result(False, f"swap: {error}")
            return tally.summary()
        print(f"Simulating a copy with the scan inputs of {first} and {second} swapped")

    # Structure
    orders = {}
    for chain in range(CHAIN_COUNT):
        listed = chains[chain]
        try:
            traced, lockups = trace_chain(netlist, chain)
        except ValueError as error:
            tally.result(False, f"chain {chain} trace: {error}")
            continue
        orders[chain] = listed["order"] or traced
        if listed["order"] is not None:
            differ = next((index for index, (a, b) in enumerate(zip(listed["order"], traced)) if a != b),
                          None)
            if len(traced) != listed["length"] or differ is not None:
                where = f", first difference at {differ}" if differ is not None else ""
                tally.result(False, f"chain {chain} trace: {len(traced)} flops, "
                                    f"{listed['length']} listed{where}")
                continue
        else:
            ends = (traced[:1] + traced[-1:]) == [listed["head"], listed["tail"]]
            if len(traced) != listed["length"] or not ends:
                tally.result(False, f"chain {chain} trace: {len(traced)} flops "
                                    f"{traced[:1]} to {traced[-1:]}, listed {listed['length']} "
                                    f"from {listed['head']} to {listed['tail']}")
                continue
        tally.result(True, f"chain {chain} trace: {len(traced)} flops, {lockups} lockup latches")

    # Simulation
    cells = gatesim.cell_models(work, tally)
    if cells is None:
        return tally.summary()
    sources = [ROOT / "tests/scan/scan_tb.sv", netlist_path] + cells + gatesim.macro_wrappers()
    sources += [gatesim.sram_verilog() / name for name in gatesim.KIT_CORE_MODELS]
    binary = gatesim.verilate("scan_tb", sources, work, tally)
    if binary is None:
        return tally.summary()

    cycles = max(chain["length"] for chain in chains.values()) + EXTRA_SHIFTS
    log = work / "scan.log"
    try:
        run = subprocess.run([str(binary), f"+shift_cycles={cycles}"], capture_output=True,
                             text=True, timeout=1200, cwd=work)
    except subprocess.TimeoutExpired:
        tally.result(False, "simulation: time-out after 1200 s")
        return tally.summary()
    log.write_text(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith("FAIL "):
            tally.result(False, f"simulation: {line[5:]}")

    patterns = {}
    for chain, kind, values in re.findall(r"^CHAIN (\d+) (IN|OUT|UNLOAD) ([01]+)$", run.stdout, re.M):
        patterns.setdefault(int(chain), {})[kind.lower()] = values
    complete = all(len(patterns.get(chain, {})) == 3 for chain in range(CHAIN_COUNT))
    if run.returncode != 0 or "DONE" not in run.stdout or not complete:
        tally.result(False, f"simulation: exit {run.returncode}, incomplete output (see {log})")
        return tally.summary()

    # Shift
    lengths = []
    for chain in range(CHAIN_COUNT):
        listed = chains[chain]["length"]
        delay = returned_after(patterns[chain]["in"], patterns[chain]["out"])
        if delay is None:
            tally.result(False, f"chain {chain} shift: pattern never returns in {cycles} shifts, "
                                f"{listed} flops listed")
        elif delay != listed:
            tally.result(False, f"chain {chain} shift: pattern returns after {delay} shifts, "
                                f"{listed} flops listed")
        else:
            tally.result(True, f"chain {chain} shift: pattern returns after {delay} shifts")
            lengths.append(delay)
    if lengths:
        print(f"Chain lengths {min(lengths)} to {max(lengths)}, {sum(lengths)} flops in all")

    # Capture
    check_capture(orders, patterns, tally)
    return tally.summary()


if __name__ == "__main__":
    sys.exit(main())
