#!/usr/bin/env python3
# ============================================================================
# check_antenna.py    Strict antenna rules on a layout GDS
# ============================================================================

import argparse
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "lib"))
from check_results import Results  # noqa: E402

# ----------------------------------------------------------------------------
# Rules of the kit deck
# ----------------------------------------------------------------------------

# Cumulative ratio held by the markers of each layer, as the deck names it
METAL_RATIOS = {
    "Metal1":    "m1_ratio",
    "Metal2":    "sum_m1_m2",
    "Metal3":    "sum_m1_m3",
    "Metal4":    "sum_m1_m4",
    "Metal5":    "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIA_RATIOS = {
    "Via1":    "sum_v1",
    "Via2":    "sum_v1_v2",
    "Via3":    "sum_v1_v3",
    "Via4":    "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}

RATIO_RULES = {}
for layer, tag in METAL_RATIOS.items():
    RATIO_RULES[f"Ant.b_{layer}"] = tag
    RATIO_RULES[f"Ant.e_{layer}"] = tag
for layer, tag in VIA_RATIOS.items():
    RATIO_RULES[f"Ant.d_{layer}"] = tag
    RATIO_RULES[f"Ant.f_{layer}"] = tag

RULES = ["Ant.a", "Ant.c"] + list(RATIO_RULES) + ["Ant.g", "Ant.h", "Ant.i"]

# The strict copy counts a little too much metal, so a cumulative metal
# marker stands up to 220 against the limit of 200. Every other rule holds
# at its limit.
ALLOWANCE = 1.1


def allowed(rule, limit):
    return round(limit * ALLOWANCE, 6) if rule.startswith("Ant.b_") else limit

# Text that only the strict copy holds. A deck that lacks any of it is the
# kit's own deck, which takes a driver or diode that only a higher metal
# joins as protection for the whole net.
STRICT_TEXT = [
    "put('has_diode', 0)",
    '{ "d" => diode, var =>',
    "area(d) > 0.16 ? 0 : area(#{var})",
]

GEOMETRY = ("polygon", "box", "edge", "edge-pair")

RULE_TEXT = (
    "A marker of Ant.b fails when its ratio is above 220 against the limit of 200, and a "
    "marker of Ant.d, Ant.e or Ant.f when its ratio is above the limit. Ant.b markers from "
    "200 up to 220 stand and are listed. A marker of a rule that gives no ratio "
    "(Ant.a, Ant.c, Ant.g, Ant.h, Ant.i) fails. The check passes only when no marker fails "
    "and the report database is complete and fully read."
)


# ----------------------------------------------------------------------------
# Deck run
# ----------------------------------------------------------------------------

def check_deck(deck, results):
    if not deck.is_file():
        results.check(False, "deck", f"{deck} not found")
        return False
    text = deck.read_text()
    missing = [edit for edit in STRICT_TEXT if edit not in text]
    script_dir = re.search(r"^script_dir = '([^']+)'$", text, re.M)
    if script_dir is None or not (Path(script_dir.group(1)) / "sg13g2_tech_default.json").is_file():
        missing.append("script_dir of the kit rule decks")
    results.check(not missing, "deck",
                  f"{deck} is the strict copy" if not missing else f"{deck} lacks: {'; '.join(missing)}")
    return not missing


def run_deck(args, lyrdb, results):
    log = args.work / "klayout.log"
    if lyrdb.exists():
        lyrdb.unlink()

    # Paths are given absolute, as the deck saves a relative report path
    # under the directory of the layout
    command = [args.klayout, "-b", "-r", str(args.deck.resolve()),
               "-rd", f"input={args.gds.resolve()}", "-rd", f"topcell={args.top}",
               "-rd", f"report={lyrdb.resolve()}", "-rd", f"threads={args.threads}"]
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            run = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
    except FileNotFoundError:
        results.check(False, "klayout", f"{args.klayout} not found")
        return False
    except subprocess.TimeoutExpired:
        results.check(False, "klayout", f"time-out after {args.timeout} s (see {log})")
        return False
    seconds = time.monotonic() - start
    if run.returncode != 0:
        results.check(False, "klayout", f"exit status {run.returncode} after {seconds:.0f} s (see {log})")
        return False

    # KLayout exits with 0 when the report database cannot be saved
    errors = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("ERROR")]
    if errors:
        results.check(False, "klayout", f"{errors[0]} (see {log})")
        return False
    results.check(True, "klayout", f"{args.threads} threads, {seconds:.0f} s")
    return True


# ----------------------------------------------------------------------------
# Report database
# ----------------------------------------------------------------------------

class Marker:
    def __init__(self, rule, cell, count):
        self.rule = rule
        self.cell = cell
        self.count = count
        self.box = None
        self.values = {}
        self.ratio = None
        self.limit = None
        self.allowed = None

    @property
    def status(self):
        if self.ratio is None or self.ratio > self.allowed:
            return "FAIL"
        return "STAND"

    def location(self):
        x1, y1, x2, y2 = self.box
        return f"({x1:.3f}, {y1:.3f})-({x2:.3f}, {y2:.3f})"


def read_value(marker, text, errors):
    match = re.match(r"^(?:\[#(\w+)\] )?([a-z-]+): (.*)$", text)
    if match is None:
        errors.append(f"unread value '{text}'")
        return
    tag, kind, body = match.groups()
    if tag is None and kind in GEOMETRY:
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d*)?(?:e[-+]?\d+)?", body)]
        if len(numbers) < 2 or len(numbers) % 2:
            errors.append(f"unread {kind} '{body}'")
            return
        xs, ys = numbers[0::2], numbers[1::2]
        box = (min(xs), min(ys), max(xs), max(ys))
        if marker.box is not None:
            box = (min(box[0], marker.box[0]), min(box[1], marker.box[1]),
                   max(box[2], marker.box[2]), max(box[3], marker.box[3]))
        marker.box = box
    elif tag is not None and kind in ("float", "int"):
        try:
            marker.values[tag] = float(body)
        except ValueError:
            errors.append(f"unread {tag} value '{body}'")
    else:
        errors.append(f"unread value '{text}'")


def read_lyrdb(lyrdb, top, errors):
    """Limits by rule and the markers, with every problem added to errors."""
    try:
        root = ElementTree.parse(lyrdb).getroot()
    except (OSError, ElementTree.ParseError) as error:
        errors.append(f"{lyrdb} unreadable: {error}")
        return {}, []

    if root.tag != "report-database":
        errors.append(f"{lyrdb} is not a report database")
        return {}, []
    if root.findtext("top-cell") != top:
        errors.append(f"top cell {root.findtext('top-cell')}, not {top}")

    # Categories must be exactly the rules of the deck. The report is written
    # once the last rule has run, so a complete list also shows a full run.
    limits = {}
    for category in root.iterfind("categories/category"):
        name = category.findtext("name")
        description = category.findtext("description") or ""
        if name not in RULES:
            errors.append(f"unknown category {name}")
            continue
        if category.find("categories/category") is not None:
            errors.append(f"category {name} has subcategories")
        if name in RATIO_RULES:
            limit = re.search(r"= (\d+(?:\.\d+)?)\.?$", description.strip())
            if limit is None:
                errors.append(f"no limit in the description of {name}")
                continue
            limits[name] = float(limit.group(1))
        else:
            limits[name] = None
    missing = [rule for rule in RULES if rule not in limits]
    if missing:
        errors.append(f"{len(missing)} rules missing from the database, first {missing[0]}")

    markers = []
    for item in root.iterfind("items/item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        count = item.findtext("multiplicity") or "1"
        if rule not in RULES or not count.isdigit():
            errors.append(f"unread item of category '{rule}' in cell '{cell}'")
            continue
        marker = Marker(rule, cell, int(count))
        for value in item.iterfind("values/value"):
            read_value(marker, value.text or "", errors)
        if marker.box is None:
            errors.append(f"{rule} item without a shape")
            continue
        if rule in RATIO_RULES:
            tag = RATIO_RULES[rule]
            if tag not in marker.values or limits.get(rule) is None:
                errors.append(f"{rule} item at {marker.location()} without {tag} or limit")
                continue
            marker.ratio = marker.values[tag]
            marker.limit = limits[rule]
            marker.allowed = allowed(rule, marker.limit)
        markers.append(marker)
    return limits, markers


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def write_report(path, args, lyrdb, limits, markers, errors):
    counts = {rule: [0, 0] for rule in RULES}
    for marker in markers:
        counts[marker.rule][0] += marker.count
        if marker.status == "FAIL":
            counts[marker.rule][1] += marker.count

    lines = [
        "Strict antenna check",
        "",
        f"Layout    {args.gds or '-'}",
        f"Top cell  {args.top}",
        f"Deck      {args.deck or '-'}",
        f"Database  {lyrdb}",
        "",
        RULE_TEXT,
        "",
        "Markers by rule",
        "",
        f"{'Rule':<18}{'Limit':>10}{'Allowed':>10}{'Markers':>9}{'Failing':>9}",
    ]
    for rule in RULES:
        limit = limits.get(rule)
        limit_text = f"{limit:.1f}" if limit is not None else "-"
        allowed_text = f"{allowed(rule, limit):.1f}" if limit is not None else "-"
        lines.append(f"{rule:<18}{limit_text:>10}{allowed_text:>10}{counts[rule][0]:>9}{counts[rule][1]:>9}")

    lines += ["", "Markers", ""]
    if markers:
        lines.append(f"{'Status':<7}{'Rule':<18}{'Ratio':>10}{'Limit':>9}  {'Location (um)':<40}Cell")
        for marker in sorted(markers, key=lambda marker: (-(marker.ratio or 1e12), marker.rule, marker.box)):
            ratio = f"{marker.ratio:.2f}" if marker.ratio is not None else "none"
            limit = f"{marker.limit:.1f}" if marker.limit is not None else "-"
            cell = marker.cell + (f" x{marker.count}" if marker.count > 1 else "")
            lines.append(f"{marker.status:<7}{marker.rule:<18}{ratio:>10}{limit:>9}  {marker.location():<40}{cell}")
    else:
        lines.append("None.")

    if errors:
        lines += ["", "Database problems", ""] + errors

    failing = sum(marker.count for marker in markers if marker.status == "FAIL")
    standing = sum(marker.count for marker in markers if marker.status == "STAND")
    result = "FAIL" if failing or errors else "PASS"
    lines += ["", f"Result: {result}, {failing} failing and {standing} standing markers, "
              f"{len(errors)} database problems"]
    path.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", type=Path)
    parser.add_argument("--deck", type=Path)
    parser.add_argument("--top", default="mimetite_rsp")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=10800)
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--lyrdb", type=Path, help="read this database and run no deck")
    args = parser.parse_args()
    results = Results()
    args.work.mkdir(parents=True, exist_ok=True)
    report = args.work / "antenna_strict.rpt"
    if report.exists():
        report.unlink()

    # Deck run
    if args.lyrdb is None:
        if args.gds is None or args.deck is None:
            parser.error("--gds and --deck are needed without --lyrdb")
        lyrdb = args.work / "antenna.lyrdb"
        if not args.gds.is_file():
            results.check(False, "input", f"{args.gds} not found")
            results.finish()
        if not check_deck(args.deck, results) or not run_deck(args, lyrdb, results):
            results.finish()
    else:
        lyrdb = args.lyrdb

    if not lyrdb.is_file():
        results.check(False, "lyrdb", f"{lyrdb} not written")
        results.finish()

    # Markers
    errors = []
    limits, markers = read_lyrdb(lyrdb, args.top, errors)
    write_report(report, args, lyrdb, limits, markers, errors)
    for error in errors:
        results.check(False, "lyrdb", error)
    for marker in sorted(markers, key=lambda marker: (marker.rule, marker.box)):
        where = f"at {marker.location()} in {marker.cell}"
        if marker.ratio is None:
            results.check(False, marker.rule, f"marker with no ratio {where}")
        elif marker.status == "FAIL":
            results.check(False, marker.rule, f"ratio {marker.ratio:.2f} over {marker.allowed:.1f} {where}")
        else:
            print(f"INFO {marker.rule}: ratio {marker.ratio:.2f} stands, limit {marker.limit:.1f}, "
                  f"allowed {marker.allowed:.1f}, {where}")

    failing = sum(marker.count for marker in markers if marker.status == "FAIL")
    standing = sum(marker.count for marker in markers if marker.status == "STAND")
    results.check(failing == 0 and not errors, "antenna",
                  f"{failing} failing and {standing} standing markers in {len(RULES)} rules (see {report})")
    results.finish()


if __name__ == "__main__":
    main()
