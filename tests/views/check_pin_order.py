#!/usr/bin/env python3
# ============================================================================
# check_pin_order.py    Block pin order against the interface specification
# ============================================================================

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "lib"))
from check_results import Results  # noqa: E402


# ----------------------------------------------------------------------------
# Specification
# ----------------------------------------------------------------------------

def expand(literal):
    """name[a:b] as its bits from a to b, or the name itself."""
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", literal)
    if not match:
        return [literal]
    name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def pin_order_section(text):
    """The lines of the section titled 'Pin order', up to the next title."""
    lines = text.splitlines() + [""]
    underline = re.compile(r"([=\-~])\1+")
    titles = [index for index in range(len(lines) - 1)
              if lines[index].strip() and underline.fullmatch(lines[index + 1].strip())]
    for number, index in enumerate(titles):
        if re.fullmatch(r"[\d.]+\s+Pin order", lines[index].strip()):
            end = titles[number + 1] if number + 1 < len(titles) else len(lines)
            return lines[index + 2:end]
    return None


def hub_order(body):
    """South pins west to east from the table, west pins south to north."""
    south = []
    for line in body:
        match = re.match(r"^(\d+)\s{2,}(.*)$", line)
        if match:
            for literal in re.findall(r"``([^`]+)``", match.group(2)):
                south.extend(expand(literal))

    paragraph = " ".join(line.strip() for line in body)
    west_text = re.search(r"The west edge carries,? from south to north,(.*?)(?:\.\s|\.$)", paragraph)
    west = []
    if west_text:
        sentence = west_text.group(1)
        pairs = re.search(r"in pairs for (\w) = (\d+) to (\d+)", sentence)
        grouped = []
        for literal in re.findall(r"``([^`]+)``", sentence):
            if pairs and literal.endswith(f"[{pairs.group(1)}]"):
                grouped.append(literal[:-len(pairs.group(1)) - 2])
            else:
                west.extend(expand(literal))
        if grouped:
            for index in range(int(pairs.group(2)), int(pairs.group(3)) + 1):
                west.extend(f"{name}[{index}]" for name in grouped)

    stated = re.search(r"south edge carries (\d+) pins", paragraph)
    return south, west, int(stated.group(1)) if stated else None


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(results, edge, expected, found):
    if found == expected:
        results.check(True, edge, f"{len(found)} pins in the hub order, {found[0]} to {found[-1]}")
        return
    for index, (want, have) in enumerate(zip(expected, found)):
        if want != have:
            results.check(False, edge, f"position {index + 1} holds {have}, the hub order has {want}")
            return
    results.check(False, edge, f"{len(found)} pins, the hub order has {len(expected)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pins", help="pin table written by abstract.py")
    parser.add_argument("--spec", default="doc/interface.rst")
    parser.add_argument("--swap", nargs=2, action="append", default=[], metavar="PIN",
                        help="exchange the places of two pins before the check (selftest)")
    args = parser.parse_args()
    results = Results()

    for path in (args.pins, args.spec):
        if not os.path.isfile(path):
            results.check(False, "input", f"{path} not found")
            results.finish()

    with open(args.spec) as handle:
        body = pin_order_section(handle.read())
    if body is None:
        results.check(False, "input", f"{args.spec} has no section 'Pin order'")
        results.finish()
    south_order, west_order, stated = hub_order(body)
    if not south_order or not west_order:
        results.check(False, "input", f"{args.spec} gives no south or no west order")
        results.finish()

    with open(args.pins) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))

    for first, second in args.swap:
        one = next(row for row in rows if row["pin"] == first)
        other = next(row for row in rows if row["pin"] == second)
        for key in ("side", "x_um", "y_um"):
            one[key], other[key] = other[key], one[key]

    signal = [row for row in rows if row["use"] == "signal"]
    south = sorted((row for row in signal if row["side"] == "south"), key=lambda row: float(row["x_um"]))
    west = sorted((row for row in signal if row["side"] == "west"), key=lambda row: float(row["y_um"]))
    elsewhere = [row["pin"] for row in signal if row["side"] not in ("south", "west")]

    compare(results, "south", south_order, [row["pin"] for row in south])
    compare(results, "west", west_order, [row["pin"] for row in west])
    results.check(not elsewhere, "edges",
                  "every signal pin on the south or west edge" if not elsewhere
                  else f"{len(elsewhere)} signal pins elsewhere, first {elsewhere[0]}")

    for name in ("VDD", "VSS"):
        straps = [row for row in rows if row["pin"] == name]
        layers = sorted({row["layer"] for row in straps})
        results.check(bool(straps) and layers == ["TopMetal1"], name,
                      f"{len(straps)} shapes on {', '.join(layers) or 'no layer'}")

    if stated is not None and stated != len(south_order):
        print(f"NOTE the text states {stated} south pins, its table lists {len(south_order)}")

    results.finish()


if __name__ == "__main__":
    main()
