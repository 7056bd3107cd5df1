#!/usr/bin/env python3
"""Where the detailed router's violations lie.

Reads one report of the router (the flow's 5_route_drc.rpt or its per-pass
copies 5_route_drc.rpt-N) and prints the count by violation type, by layer,
and the windows of the block (a grid of --window um squares) that hold the
most violations, with the types in each. Every line of the report must be
one the script knows: an unknown line, a violation without its box, or an
empty report stops it with an error, so that a count is never read off a
file it did not understand.

    python3 scripts/measure/drc_windows.py REPORT [--window 20] [--top 15]
"""

import argparse
import collections
import re
import sys

TYPE = re.compile(r"^violation type:\s*(.+?)\s*$")
SRCS = re.compile(r"^\s*srcs:")
BBOX = re.compile(r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)\s*$")
# The router adds the congestion of the region to some violations
OTHER = re.compile(r"^\s*(congestion information|comment):")


def read(path):
    violations = []
    kind = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = TYPE.match(line)
            if match:
                if kind is not None:
                    sys.exit(f"{path}:{number}: violation '{kind}' has no bbox line")
                kind = match.group(1)
                continue
            if SRCS.match(line) or OTHER.match(line):
                if kind is None:
                    sys.exit(f"{path}:{number}: line outside a violation: {line.rstrip()}")
                continue
            match = BBOX.match(line)
            if match:
                if kind is None:
                    sys.exit(f"{path}:{number}: bbox outside a violation")
                x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
                violations.append((kind, match.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
                kind = None
                continue
            sys.exit(f"{path}:{number}: unknown line: {line.rstrip()}")
    if kind is not None:
        sys.exit(f"{path}: last violation '{kind}' has no bbox line")
    if not violations:
        sys.exit(f"{path}: no violation read (a clean route is read from the router's log, not from here)")
    return violations


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[1])
    parser.add_argument("report")
    parser.add_argument("--window", type=float, default=20.0, help="window side (um)")
    parser.add_argument("--top", type=int, default=15, help="windows to list")
    args = parser.parse_args()

    violations = read(args.report)
    print(f"{args.report}: {len(violations)} violations")
    print("by type:")
    for kind, count in collections.Counter(v[0] for v in violations).most_common():
        print(f"  {count:8d}  {kind}")
    print("by layer:")
    for layer, count in collections.Counter(v[1] for v in violations).most_common():
        print(f"  {count:8d}  {layer}")

    windows = collections.defaultdict(collections.Counter)
    for kind, layer, x, y in violations:
        key = (int(x // args.window), int(y // args.window))
        windows[key][f"{kind} {layer}"] += 1
    ranked = sorted(windows.items(), key=lambda item: -sum(item[1].values()))
    side = args.window
    print(f"windows of {side:g} um: {len(windows)} hold violations; the {min(args.top, len(ranked))} fullest:")
    for (i, j), counts in ranked[:args.top]:
        total = sum(counts.values())
        kinds = ", ".join(f"{name} {count}" for name, count in counts.most_common(3))
        print(f"  x {i * side:6.0f}-{(i + 1) * side:<6.0f} y {j * side:6.0f}-{(j + 1) * side:<6.0f} "
              f"{total:7d} ({100.0 * total / len(violations):4.1f} %)  {kinds}")
    shares = sorted((sum(c.values()) for c in windows.values()), reverse=True)
    for fraction in (0.5, 0.9):
        need, running = 0, 0
        for count in shares:
            running += count
            need += 1
            if running >= fraction * len(violations):
                break
        print(f"{int(fraction * 100)} % of the violations lie in {need} of {len(windows)} windows")


if __name__ == "__main__":
    main()
