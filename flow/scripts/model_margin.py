# ============================================================================
# model_margin.py    Liberty model arcs margined to the flat timing
# ============================================================================

"""Reads the model that write_timing_model wrote, the worst slack at each
port in the flat reference session and in the model's wrapper session, and
writes the model with each port's arcs moved by the optimism measured there.

A setup or hold constraint grows by the setup or hold optimism. A Liberty
arc has one delay for both checks, so the model is written twice. In the
late library an output's delay grows by its setup optimism, and in the
early library it shrinks by its hold optimism."""

import argparse
import math
import re
import sys

SLACK = re.compile(r"^set \{slack\((max|min),(.+)\)\} (\S+)$")
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TABLE = re.compile(r"^\s*(\w+)\s*\([^)]*\)\s*\{")
VALUES = re.compile(r'^(\s*values\s*\(\s*)(.*?)(\s*\)\s*;\s*)$')
TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")


def slacks(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("set {slack("):
                match = SLACK.match(line.rstrip("\n"))
                if not match:
                    raise SystemExit(f"model_margin: unparsed line in {path}: {line.strip()}")
                side, port, value = match.groups()
                if value != "none":
                    found[(port, side)] = float(value)
    if not found:
        raise SystemExit(f"model_margin: no port figures in {path}")
    return found


def moved(line, shift):
    match = VALUES.match(line)
    if not match:
        raise SystemExit(f"model_margin: unparsed table line: {line.strip()}")
    head, body, tail = match.groups()
    rows = []
    for row in re.findall(r'"([^"]*)"', body):
        rows.append('"' + ",".join(f"{float(value) + shift:.5f}" for value in row.split(",")) + '"')
    return head + ", ".join(rows) + tail


def shifted(block, tables, shift):
    result = []
    table = None
    for line in block:
        match = TABLE.match(line)
        if match:
            table = match.group(1)
        if table in tables and VALUES.match(line) and shift:
            line = moved(line, shift)
        result.append(line)
    return result


def margined(lines, margin, side):
    out = []
    pin = None
    index = 0
    while index < len(lines):
        line = lines[index]
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        if re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
            depth = 0
            block = []
            while True:
                block.append(lines[index])
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
                if depth == 0:
                    break
            kind = next((TYPE.match(text).group(1) for text in block if TYPE.match(text)), "")
            setup = margin.get((pin, "max"), 0.0)
            hold = margin.get((pin, "min"), 0.0)
            if kind.startswith("setup_"):
                out += shifted(block, {"rise_constraint", "fall_constraint"}, setup)
            elif kind.startswith("hold_"):
                out += shifted(block, {"rise_constraint", "fall_constraint"}, hold)
            elif kind in ("rising_edge", "falling_edge"):
                out += shifted(block, {"cell_rise", "cell_fall"}, setup if side == "late" else -hold)
            else:
                out += block
            continue
        out.append(line)
        index += 1
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("flat")
    parser.add_argument("wrapper")
    parser.add_argument("late")
    parser.add_argument("early")
    parser.add_argument("--note", required=True)
    args = parser.parse_args()

    flat = slacks(args.flat)
    wrapper = slacks(args.wrapper)
    margin = {}
    for key, slack in wrapper.items():
        if key in flat and slack > flat[key]:
            margin[key] = math.ceil((slack - flat[key]) * 1e4) / 1e4

    with open(args.model) as handle:
        lines = handle.read().split("\n")
    largest = max(margin.values(), default=0.0) * 1000
    ports = len({port for port, side in margin})
    for side, path in (("late", args.late), ("early", args.early)):
        text = margined(lines, margin, side)
        name = re.search(r"^library\s*\(\s*(\w+)\s*\)", text, re.M)
        if not name:
            raise SystemExit("model_margin: no library name")
        if side == "early":
            text = text.replace(name.group(0), f"library ({name.group(1)}_early)", 1)
        note = f"{path.split('/')[-1]}: {args.note}"
        text, count = re.subn(r'comment\s*:\s*"[^"]*";', f'comment : "{note}";', text, count=1)
        if count != 1:
            raise SystemExit("model_margin: no library comment to replace")
        analysis = "setup (max)" if side == "late" else "hold (min)"
        with open(path, "w") as handle:
            handle.write(f"/* {note}.\n"
                         f"   The {side} library of the corner, for {analysis} analysis. The arcs of {ports} ports\n"
                         f"   are moved by up to {largest:.1f} ps, so that no port path is more optimistic than\n"
                         f"   the flat timing of the layout with the derates of its SDC. */\n")
            handle.write(text)
    print(f"model_margin: {ports} ports margined, largest {largest:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
