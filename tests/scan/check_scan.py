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
BALANCE = 0.01

SCAN_FLOPS = re.compile(r"^sg13g2_sdf")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate)")
LOCKUP = re.compile(r"^sg13g2_dllrq")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO"}

# Clock tree cells and the input each passes on
CLOCK_CELLS = [(re.compile(r"^sg13g2_buf_"), "A", False),
               (re.compile(r"^sg13g2_inv_"), "A", True),
               (re.compile(r"^sg13g2_s?lgcp_"), "CLK", False)]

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
    element_domains = {}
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
            element_domains.setdefault(chain, {})[index] = element.group(4)
        elif row:
            summary[int(row.group(1))] = {"length": int(row.group(2)),
                                          "lockups": int(row.group(3)),
                                          "domains": row.group(4).split(),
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
        domains = []
        for index in sorted(members):
            if not domains or domains[-1] != element_domains[chain][index]:
                domains.append(element_domains[chain][index])
        chains[chain] = {"length": len(members), "lockups": None, "domains": domains,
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
    inputs = set()
    keywords = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}
    position = text.find(body)
    for match in re.finditer(r"[^;]+;", body):
        statement = match.group(0)
        head = statement.split(None, 1)[0] if statement.split() else ""
        if head == "input":
            inputs.update(clean(name) for name in re.findall(r"(\\\S+|[A-Za-z_][\w$]*)\s*[,;]", statement))
            continue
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

    driver = {}
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
    return {"text": text, "cells": cells, "pins": pins, "spans": spans, "aliases": aliases,
            "inputs": inputs, "driver": driver}


def resolve(netlist, net):
    while net in netlist["aliases"] and net not in netlist["driver"]:
        net = netlist["aliases"][net]
    return net


def trace_from(netlist, net, chain):
    """Scan elements from scan_in up to a net, following SCD and D."""
    cells, pins, driver = netlist["cells"], netlist["pins"], netlist["driver"]
    path = []
    for _ in range(len(cells) + 1):
        net = resolve(netlist, net)
        if net == f"scan_in[{chain}]":
            path.reverse()
            return path
        if net not in driver:
            raise ValueError(f"net {net} has no driver")
        name, pin = driver[net]
        cell = cells[name]
        if SCAN_FLOPS.match(cell) and pin == "Q":
            path.append(("flop", name))
            net = pins[name].get("SCD", "")
        elif PASS_THROUGH.match(cell):
            net = pins[name].get("A", "")
        elif LOCKUP.match(cell):
            path.append(("latch", name))
            net = pins[name].get("D", "")
        else:
            raise ValueError(f"passes {cell} {name} pin {pin}")
    raise ValueError("loops without reaching scan_in")


def trace_chain(netlist, chain):
    """Scan elements from scan_in to the output gate, as (kind, instance)."""
    gate = f"u_scan_out_and_{chain}"
    if gate not in netlist["pins"]:
        raise ValueError(f"instance {gate} not found")

    # Repair may swap the gate's inputs, so the chain is on whichever one
    # leads back to scan_in
    errors = []
    for pin in ("A", "B"):
        if pin not in netlist["pins"][gate]:
            errors.append(f"{gate} has no pin {pin}")
            continue
        try:
            path = trace_from(netlist, netlist["pins"][gate][pin], chain)
        except ValueError as error:
            errors.append(f"{pin}: {error}")
            continue
        order = [name for kind, name in path if kind == "flop"]
        return order, path
    raise ValueError(f"no input of {gate} reaches scan_in[{chain}] ({'; '.join(errors)})")


def clock_source(netlist, instance, pin, cache):
    """Clock port of a pin and whether it arrives inverted."""
    cells, pins, driver = netlist["cells"], netlist["pins"], netlist["driver"]
    net = pins[instance].get(pin)
    if net is None:
        raise ValueError(f"{instance} pin {pin} is not connected")
    inverted = False
    visited = []
    while True:
        net = resolve(netlist, net)
        if net in cache:
            port, above = cache[net]
            inverted ^= above
            break
        if net in netlist["inputs"] or net.split("[")[0] in netlist["inputs"]:
            port = net
            break
        if net not in driver:
            raise ValueError(f"clock of {instance} pin {pin}: net {net} has no driver")
        name, _ = driver[net]
        step = next(((input_pin, invert) for pattern, input_pin, invert in CLOCK_CELLS
                     if pattern.match(cells[name])), None)
        if step is None:
            raise ValueError(f"clock of {instance} pin {pin} passes {cells[name]} {name}")
        visited.append((net, inverted))
        inverted ^= step[1]
        net = pins[name].get(step[0], "")
        if len(visited) > len(cells):
            raise ValueError(f"clock of {instance} pin {pin} loops")
    for seen, before in visited:
        cache[seen] = (port, inverted ^ before)
    return port, inverted


def domain_name(source):
    port, inverted = source
    return f"{port}/{'fall' if inverted else 'rise'}"


def check_lockups(netlist, chain, path, listed, cache, tally):
    """A latch on the launching clock at every change of clock, and nowhere else."""
    label = f"chain {chain} lockups"
    try:
        sources = {name: clock_source(netlist, name, "CLK" if kind == "flop" else "GATE_N", cache)
                   for kind, name in path}
    except ValueError as error:
        tally.result(False, f"{label}: {error}")
        return

    problems = []
    changes = []
    latches = []
    launch = None
    for kind, name in path:
        if kind == "latch":
            if launch is None:
                problems.append(f"{name} sits before the first flop")
            latches.append(name)
            continue
        if launch is not None:
            before, after = sources[launch][0], sources[name][0]
            where = f"{domain_name(sources[launch])} {launch} to {domain_name(sources[name])} {name}"
            if before != after:
                changes.append(f"{before} to {after}")
            if before != after and not latches:
                problems.append(f"{where} without a lockup latch")
            elif before != after and len(latches) > 1:
                problems.append(f"{where} through {len(latches)} latches")
            elif before == after and latches:
                problems.append(f"{' '.join(latches)} between two flops of {before}")
            for latch in latches:
                if before != after and sources[latch] != sources[launch]:
                    problems.append(f"{latch} gated by {domain_name(sources[latch])}, "
                                    f"launching flop {launch} on {domain_name(sources[launch])}")
        latches = []
        launch = name
    if latches:
        problems.append(f"{' '.join(latches)} after the last flop")

    traced_domains = []
    for kind, name in path:
        if kind == "flop" and (not traced_domains or traced_domains[-1] != domain_name(sources[name])):
            traced_domains.append(domain_name(sources[name]))
    if listed["domains"] != traced_domains:
        problems.append(f"domains {' '.join(traced_domains)}, listed {' '.join(listed['domains'])}")
    count = sum(kind == "latch" for kind, _ in path)
    if listed["lockups"] is not None and count != listed["lockups"]:
        problems.append(f"latch count {count}, {listed['lockups']} listed")

    if problems:
        tally.result(False, f"{label}: {'; '.join(problems)}")
    elif changes:
        tally.result(True, f"{label}: {len(changes)} clock changes ({', '.join(changes)}), "
                           f"each through one latch on the launching clock")
    else:
        tally.result(True, f"{label}: one clock ({traced_domains[0].split('/')[0]}), no latch")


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


def drop_lockup(netlist, latch, target):
    """Copy of the netlist with one lockup latch turned into a buffer."""
    text = netlist["text"]
    start, end = netlist["spans"][latch]
    statement = text[start:end]
    connection = {}
    for pin in ("D", "Q"):
        found = re.findall(r"\.(" + pin + r")\s*\(\s*" + NET + r"\s*\)", statement)
        if len(found) != 1:
            raise ValueError(f"{latch}: {len(found)} {pin} connections")
        connection[pin] = found[0][1]
    name = re.match(r"\s*\S+\s+(\\\S+\s|\S+)", statement).group(1)
    indent = statement[:len(statement) - len(statement.lstrip())]
    buffer = f"{indent}sg13g2_buf_1 {name} (.A({connection['D']}), .X({connection['Q']}));"
    target.write_text(text[:start] + buffer + text[end:])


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


def check_capture(orders, falling, patterns, tally):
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

        # After the load, a rising-edge flop at position j holds the bit
        # driven j - f shifts before its end, where f falling-edge flops
        # stand ahead of it, since the high-phase force passes those within
        # its cycle. After the capture, position j leaves at unload cycle
        # L-1-j.
        expected = 0
        for key in sources:
            chain, position = place[key]
            ahead = sum(1 for name in orders[chain][:position] if name in falling[chain])
            shifted_in = patterns[chain]["in"]
            expected ^= int(shifted_in[len(shifted_in) - 1 - position + ahead])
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
    parser.add_argument("--no-dead-cycle", action="store_true",
                        help="change scan_en with tck running, as the protocol forbids")
    parser.add_argument("--drop-lockup", action="store_true",
                        help="replace the first lockup latch of chain 0 by a buffer in a copy of the netlist")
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

    if arguments.drop_lockup:
        try:
            _, path = trace_chain(netlist, 0)
        except ValueError as error:
            tally.result(False, f"drop lockup: chain 0 {error}")
            return tally.summary()
        latch = next((name for kind, name in path if kind == "latch"), None)
        if latch is None:
            tally.result(False, "drop lockup: chain 0 has no lockup latch")
            return tally.summary()
        netlist_path = work / "no_lockup.v"
        try:
            drop_lockup(netlist, latch, netlist_path)
            netlist = read_netlist(netlist_path)
        except (OSError, ValueError, KeyError) as error:
            tally.result(False, f"drop lockup: {error}")
            return tally.summary()
        print(f"Simulating a copy with the lockup latch {latch} of chain 0 replaced by a buffer")

    # Structure
    orders = {}
    falling = {}
    clock_cache = {}
    for chain in range(CHAIN_COUNT):
        listed = chains[chain]
        try:
            traced, path = trace_chain(netlist, chain)
        except ValueError as error:
            tally.result(False, f"chain {chain} trace: {error}")
            continue
        orders[chain] = listed["order"] or traced
        try:
            falling[chain] = {name for name in orders[chain]
                              if clock_source(netlist, name, "CLK", clock_cache)[1]}
        except ValueError as error:
            tally.result(False, f"chain {chain} clock edges: {error}")
            falling[chain] = set()
        lockups = len(path) - len(traced)
        noun = "lockup latch" if lockups == 1 else "lockup latches"
        if listed["order"] is not None:
            differ = next((index for index, (a, b) in enumerate(zip(listed["order"], traced)) if a != b),
                          None)
            if len(traced) != listed["length"] or differ is not None:
                where = f", first difference at {differ}" if differ is not None else ""
                tally.result(False, f"chain {chain} trace: {len(traced)} flops, "
                                    f"{listed['length']} listed{where}")
            else:
                tally.result(True, f"chain {chain} trace: {len(traced)} flops, {lockups} {noun}")
        else:
            ends = (traced[:1] + traced[-1:]) == [listed["head"], listed["tail"]]
            if len(traced) != listed["length"] or not ends:
                tally.result(False, f"chain {chain} trace: {len(traced)} flops "
                                    f"{traced[:1]} to {traced[-1:]}, listed {listed['length']} "
                                    f"from {listed['head']} to {listed['tail']}")
            else:
                tally.result(True, f"chain {chain} trace: {len(traced)} flops, {lockups} {noun}")
        check_lockups(netlist, chain, path, listed, clock_cache, tally)

    # Every scan flop of the netlist in exactly one chain
    scan_flops = {name for name, cell in netlist["cells"].items() if SCAN_FLOPS.match(cell)}
    chained = [name for chain in sorted(orders) for name in orders[chain]]
    outside = sorted(scan_flops - set(chained))
    repeated = len(chained) - len(set(chained))
    if len(orders) != CHAIN_COUNT:
        tally.result(False, f"scan flops: {CHAIN_COUNT - len(orders)} chains not traced, "
                            f"{len(scan_flops)} scan flops in the netlist")
    elif outside or repeated:
        problems = []
        if outside:
            problems.append(f"{len(outside)} in no chain ({' '.join(outside[:4])})")
        if repeated:
            problems.append(f"{repeated} in more than one place")
        tally.result(False, f"scan flops: {len(scan_flops)} in the netlist, {', '.join(problems)}")
    else:
        tally.result(True, f"scan flops: all {len(scan_flops)} of the netlist, each in one chain")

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
        plusargs = [f"+shift_cycles={cycles}"] + (["+no_dead_cycle"] if arguments.no_dead_cycle else [])
        run = subprocess.run([str(binary)] + plusargs, capture_output=True,
                             text=True, timeout=1200, cwd=work)
    except subprocess.TimeoutExpired:
        tally.result(False, "simulation: time-out after 1200 s")
        return tally.summary()
    log.write_text(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith("FAIL "):
            tally.result(False, f"simulation: {line[5:]}")

    protocol = re.search(r"^PROTOCOL (\d+)$", run.stdout, re.M)
    if protocol is None:
        tally.result(False, "scan enable protocol: no PROTOCOL line from the simulation")
    elif int(protocol.group(1)):
        tally.result(False, f"scan enable protocol: tck fell within 40 ns of a scan_en change "
                            f"{protocol.group(1)} times")
    else:
        tally.result(True, "scan enable protocol: tck never fell within 40 ns of a scan_en change")

    patterns = {}
    for chain, kind, values in re.findall(r"^CHAIN (\d+) (IN|OUT|UNLOAD) ([01]+)$", run.stdout, re.M):
        patterns.setdefault(int(chain), {})[kind.lower()] = values
    complete = all(len(patterns.get(chain, {})) == 3 for chain in range(CHAIN_COUNT))
    if run.returncode != 0 or "DONE" not in run.stdout or not complete:
        tally.result(False, f"simulation: exit {run.returncode}, incomplete output (see {log})")
        return tally.summary()

    # Shift. A chain returns the pattern after as many shifts as it has
    # rising-edge flops, because scan_in is forced in the high phase.
    lengths = {}
    for chain in range(CHAIN_COUNT):
        listed = chains[chain]["length"]
        edges = len(falling.get(chain, ()))
        expected = listed - edges
        flops = f"{listed} flops listed, {edges} on the falling edge"
        delay = returned_after(patterns[chain]["in"], patterns[chain]["out"])
        if delay is not None:
            lengths[chain] = delay + edges
        if delay is None:
            tally.result(False, f"chain {chain} shift: pattern never returns in {cycles} shifts, {flops}")
        elif delay != expected or chain not in orders:
            tally.result(False, f"chain {chain} shift: pattern returns after {delay} shifts, "
                                f"{expected} expected ({flops})")
        else:
            tally.result(True, f"chain {chain} shift: pattern returns after {delay} shifts ({flops})")

    # Balance of the shifted lengths
    unmeasured = [str(chain) for chain in range(CHAIN_COUNT) if chain not in lengths]
    if unmeasured:
        tally.result(False, f"chain balance: no shifted length for chain {', '.join(unmeasured)}")
    else:
        shortest, longest = min(lengths.values()), max(lengths.values())
        spread = f"{shortest} to {longest} flops, {sum(lengths.values())} in all, " \
                 f"spread {100.0 * (longest - shortest) / longest:.2f}%"
        tally.result(longest - shortest <= BALANCE * longest,
                     f"chain balance: {spread}, limit {100 * BALANCE:.0f}%")

    # Capture
    check_capture(orders, falling, patterns, tally)
    return tally.summary()


if __name__ == "__main__":
    sys.exit(main())
