"""test_results.py    MBIST and scan results of a run for runs/

    python3 runs/test_results.py LOG BUILD_FOLDER RUN OUT

LOG is the make signoff log of the run and BUILD_FOLDER its build folder
(the target of build/). Writes the PASS and FAIL lines of check-mbist and
check-scan from the log, and the first 64 bits of each chain from the scan
simulation's own log. Paths are given from the repository's root, with the
build folder as build/. A missing section stops it with an error.
"""
import os
import re
import sys

log_path, build, run, out_path = sys.argv[1:5]
roots = sorted({os.path.realpath(build), os.path.abspath(build), build.rstrip("/")}, key=len, reverse=True)
repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def relative(text):
    for root in roots:
        text = text.replace(root + "/", "build/")
    text = re.sub(r"\S*/build/mimetite_rsp/", "build/mimetite_rsp/", text)
    return text.replace(repository + "/", "")


def section(lines, command):
    start = next((index for index, line in enumerate(lines) if line.startswith(f"python3 {command}")), None)
    if start is None:
        sys.exit(f"test_results: no {command} in {log_path}")
    for end in range(start, len(lines)):
        if re.match(r"^\d+ passed, \d+ failed$", lines[end]):
            return [line for line in lines[start:end + 1]
                    if re.match(r"^(PASS|FAIL|NOTE|  MBIST_STAT)|^\d+ passed", line)], lines[start]
    sys.exit(f"test_results: {command} in {log_path} has no summary line")


lines = open(log_path).read().split("\n")
mbist, mbist_command = section(lines, "tests/mbist/check_mbist.py")
scan, scan_command = section(lines, "tests/scan/check_scan.py")
netlist = relative(re.search(r"--netlist (\S+)", mbist_command).group(1))

chains = {}
for line in open(os.path.join(build, "mimetite_rsp/checks/scan/scan.log")):
    match = re.match(r"CHAIN (\d+) (IN|OUT) ([01]+)$", line.strip())
    if match:
        chains.setdefault(int(match.group(1)), {})[match.group(2)] = match.group(3)
lengths = {int(chain): int(length) for chain, length in
           re.findall(r"PASS chain (\d+) shift: pattern returns after (\d+) shifts", "\n".join(scan))}
if not chains or set(chains) != set(lengths):
    sys.exit("test_results: the scan log and the check's lines name different chains")

text = [
    f"Test results on the final netlist of run {run}",
    "",
    f"Excerpts of the make signoff log of run {run} (check-mbist and check-scan on",
    f"{netlist}), written by runs/test_results.py,",
    "and of the first 64 bits of each chain from the scan simulation's own log",
    "(build/mimetite_rsp/checks/scan/scan.log).",
    "",
    "MBIST through the TAP",
    "---------------------",
    *mbist,
    "",
    "Scan shift through the eight chains",
    "-----------------------------------",
    *scan,
    "",
    "Bits of each chain: the first 64 bits shifted in at scan_in, and the bits",
    "seen at scan_out from shift number L on, where L is the chain's length",
    "",
]
for chain in sorted(chains):
    length = lengths[chain]
    text.append(f"chain {chain}  L = {length}  in   {chains[chain]['IN'][:64]}")
    text.append(f"                 out  {chains[chain]['OUT'][length:length + 64]}")
with open(out_path, "w") as out:
    out.write("\n".join(relative(line) for line in text) + "\n")
