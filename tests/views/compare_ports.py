# ============================================================================
# compare_ports.py    Port slacks of a view against the reference
# ============================================================================

"""Compares the worst slack at each port, setup and hold, of a view session
with the reference session of the same corner. With 'sdc' every difference
counts, with 'model' only optimism does. Prints one PASS or FAIL line. It
exits with an error only where it cannot compare."""

import argparse
import re
import sys

LINE = re.compile(r"^set \{slack\((max|min),(.+)\)\} (\S+)$")
CHECK = {"max": "setup", "min": "hold"}


def figures(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.startswith("set {slack("):
                continue
            match = LINE.match(line)
            if not match:
                raise SystemExit(f"FAIL {path}: unparsed line: {line}")
            side, port, value = match.groups()
            found[(port, side)] = None if value == "none" else float(value)
    if not found:
        raise SystemExit(f"FAIL {path}: no port figures")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["sdc", "model"])
    parser.add_argument("reference")
    parser.add_argument("view")
    parser.add_argument("--label", required=True)
    parser.add_argument("--limit_ps", type=float, required=True)
    parser.add_argument("--table")
    parser.add_argument("--title")
    args = parser.parse_args()

    reference = figures(args.reference)
    view = figures(args.view)
    rows = []
    missing = []
    for key in sorted(set(reference) | set(view)):
        flat = reference.get(key)
        timed = view.get(key)
        if flat is None and timed is None:
            continue
        if flat is None or timed is None:
            if args.kind == "sdc" or timed is None:
                missing.append(key)
            continue
        rows.append((key, flat, timed, (timed - flat) * 1000))

    if args.kind == "sdc":
        worst = max(rows, key=lambda row: abs(row[3]), default=None)
        size = abs(worst[3]) if worst else 0.0
        failed = size > args.limit_ps or missing or not rows
        where = f", worst {size:.1f} ps at {worst[0][0]} {CHECK[worst[0][1]]}" if worst else ""
        line = f"{len(rows)} port paths within {args.limit_ps:g} ps of the signed-off SDC{where}"
    else:
        optimistic = max(rows, key=lambda row: row[3], default=None)
        pessimistic = min(rows, key=lambda row: row[3], default=None)
        size = max(optimistic[3], 0.0) if optimistic else 0.0
        failed = size > args.limit_ps or missing or not rows
        line = (f"{len(rows)} port paths at most {args.limit_ps:g} ps more optimistic than flat, "
                f"worst optimism {size:.1f} ps" + (f" at {optimistic[0][0]} {CHECK[optimistic[0][1]]}" if size > 0 else "")
                + (f", worst pessimism {-pessimistic[3]:.1f} ps at {pessimistic[0][0]} {CHECK[pessimistic[0][1]]}"
                   if pessimistic and pessimistic[3] < 0 else ""))
    if missing:
        names = ", ".join(f"{port} {CHECK[side]}" for port, side in missing[:3])
        more = f" and {len(missing) - 3} more" if len(missing) > 3 else ""
        line += f", {len(missing)} timed on one side only ({names}{more})"

    if args.table:
        with open(args.table, "a") as handle:
            handle.write(f"\n{args.title or args.label}\n")
            handle.write(f"{'port':<20} {'check':<6} {'flat ns':>9} {'view ns':>9} {'view-flat ps':>13}\n")
            for (port, side), flat, timed, difference in rows:
                handle.write(f"{port:<20} {CHECK[side]:<6} {flat:>9.4f} {timed:>9.4f} {difference:>13.1f}\n")
            for port, side in missing:
                flat = reference.get((port, side))
                timed = view.get((port, side))
                handle.write(f"{port:<20} {CHECK[side]:<6} {'none' if flat is None else f'{flat:.4f}':>9} "
                             f"{'none' if timed is None else f'{timed:.4f}':>9} {'':>13}\n")

    print(f"{'FAIL' if failed else 'PASS'} {args.label}: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
