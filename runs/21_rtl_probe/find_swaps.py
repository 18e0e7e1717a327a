"""find_swaps.py    Gates whose input pins carry the same nets in two
databases but in another order (list_input_pins.tcl output of each).

    python3 find_swaps.py before_pins.txt after_pins.txt swaps.txt

Each line of swaps.txt: instance, a tab, and pin=net pairs of the later
database. Gates whose nets differ otherwise are counted, not listed.
"""
import sys
from collections import defaultdict


def load(path):
    pins = defaultdict(dict)
    for line in open(path):
        inst, pin, net = line.rstrip("\n").split("\t")
        pins[inst][pin] = net
    return pins


before, after = load(sys.argv[1]), load(sys.argv[2])
swapped, other = [], 0
for inst, pins in before.items():
    if inst not in after or after[inst] == pins:
        continue
    if set(after[inst]) == set(pins) and sorted(after[inst].values()) == sorted(pins.values()):
        swapped.append((inst, after[inst]))
    else:
        other += 1
with open(sys.argv[3], "w") as out:
    for inst, pins in swapped:
        out.write(inst + "\t" + " ".join(f"{p}={n}" for p, n in pins.items()) + "\n")
print(f"{len(swapped)} gates with swapped inputs, {other} with other changes")
