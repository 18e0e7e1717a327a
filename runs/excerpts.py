"""excerpts.py    Short excerpts of a run's reports for runs/

    python3 runs/excerpts.py BUILD_FOLDER RUN OUT

BUILD_FOLDER is the build folder of the run (the target of build/), RUN
its number. Writes the worst clk setup path at slow and hold path at fast
in func, the electrical and DRC items of the sign-off report, and the
global-route congestion table. Paths are given with the build folder as
build/. A missing report stops it with an error.
"""
import json
import os
import re
import sys

build, run, out_path = sys.argv[1], sys.argv[2], sys.argv[3]
timing = f"{build}/signoff/mimetite_rsp/timing/func"


def worst(path, group):
    best = None
    for block in open(path).read().split("\n\n\n"):
        match = re.search(r"(-?[0-9.]+)\s+slack", block)
        if not match or "Path Group: " + group not in block:
            continue
        slack = float(match.group(1))
        if best is None or slack < best[0]:
            best = (slack, block)
    if best is None:
        sys.exit(f"excerpts: no {group} path in {path}")
    return best


def short(block):
    lines = [line for line in block.split("\n") if line.strip()]
    launch = next(n for n, line in enumerate(lines) if "/CLK (" in line)
    arrival = next(n for n, line in enumerate(lines) if "data arrival time" in line)
    return lines[:5] + ["    ..."] + lines[launch:arrival + 1] + ["    ..."] + lines[-8:]


setup, setup_path = worst(f"{timing}/slow_1p08V_125C/setup.rpt", "clk")
hold, hold_path = worst(f"{timing}/fast_1p32V_m40C/hold.rpt", "clk")
report = json.load(open(f"{build}/signoff/mimetite_rsp/report.json"))
electrical = [f"{item['name']}: {item['text']}" for item in report["checks"]["electrical"]["items"]
              if item["name"].split("/")[0] in ("slew", "capacitance", "fanout") and "/func/" in item["name"]]
drc = [f"{item['name']}: {item['text']}" for item in report["checks"]["drc"]["items"]]
log = open(f"{build}/mimetite_rsp/orfs/logs/ihp-sg13g2/mimetite_rsp/base/5_1_grt.log").read()
start = log.index("[INFO GRT-0096] Final congestion report:")
congestion = log[start:].split("\n")[:11]

text = [
    f"Excerpts of run {run}'s reports, written by runs/excerpts.py from its build folder",
    "(worst paths from signoff/mimetite_rsp/timing/func/*/setup.rpt and hold.rpt, items",
    "of signoff/mimetite_rsp/report.json, congestion from the global-route log",
    "mimetite_rsp/orfs/logs/ihp-sg13g2/mimetite_rsp/base/5_1_grt.log). Lines marked ... are left out.",
    "",
    f"Worst clk setup path, func, slow corner (slack {setup:+.4f} ns)",
    "----------------------------------------------------------",
    *short(setup_path),
    "",
    f"Worst clk hold path, func, fast corner (slack {hold:+.4f} ns)",
    "--------------------------------------------------------",
    *short(hold_path),
    "",
    "Electrical, func (the other modes give the same figures)",
    "--------------------------------------------------------",
    *electrical,
    "",
    "DRC",
    "---",
    *drc,
    "",
    "Global-route congestion",
    "-----------------------",
    *congestion,
]
roots = sorted({os.path.realpath(build), os.path.abspath(build), build.rstrip("/")}, key=len, reverse=True)


def relative(line):
    for root in roots:
        line = line.replace(root + "/", "build/")
    return line


with open(out_path, "w") as out:
    out.write("\n".join(relative(line) for line in text) + "\n")
