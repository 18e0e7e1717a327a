# ============================================================================
# optimistic_arc.py    A Liberty model with one setup arc made optimistic
# ============================================================================

"""Writes a copy of a Liberty model in which the setup constraint of one
input pin is lower by the given time, for the self-test of the read-back."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("pin")
    parser.add_argument("ps", type=float)
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.model) as handle:
        lines = handle.read().split("\n")
    pin = None
    setup = False
    changed = 0
    for index, line in enumerate(lines):
        match = re.match(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
        if re.match(r"^\s*timing_type\s*:", line):
            setup = "setup_" in line
        match = re.match(r'^(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;\s*)$', line)
        if match and pin == args.pin and setup:
            values = ",".join(f"{float(value) - args.ps / 1000:.5f}" for value in match.group(2).split(","))
            lines[index] = match.group(1) + values + match.group(3)
            changed += 1
    if not changed:
        raise SystemExit(f"optimistic_arc: no setup arc at {args.pin}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"optimistic_arc: {changed} setup tables of {args.pin} lowered by {args.ps:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
