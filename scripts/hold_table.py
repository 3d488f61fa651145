#!/usr/bin/env python3
"""Hold endpoints at FF across three timing points."""

import argparse
import sys


def read_points(path):
    references = {}
    endpoints = {}
    order = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference" and len(fields) == 4:
                references[fields[1]] = (fields[2], fields[3])
            elif fields[0] == "endpoint" and len(fields) == 6:
                slack, arrival, required = (float(value) for value in fields[2:5])
                endpoints[fields[1]] = (slack, arrival, required, fields[5])
                order.append(fields[1])
            else:
                sys.exit(f"hold_table: {path} line {number} is not understood: {line.strip()}")
    if not endpoints:
        sys.exit(f"hold_table: {path} has no endpoints")
    return references, endpoints, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--point", action="append", nargs=2, metavar=("NAME", "TSV"), required=True,
                        help="a timing point and the TSV that scripts/hold_table.tcl wrote for it")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--threshold", type=float, default=1.0,
                        help="differences above this many ps are marked")
    args = parser.parse_args()

    points = [(name, *read_points(path)) for name, path in args.point]
    for name, references, _, _ in points:
        for clock, (pin, arrival) in sorted(references.items()):
            print(f"{name}: {clock} budgets count from {pin}, {arrival} ps at FF")

    # Take the worst endpoints of every point
    names = []
    for _, _, endpoints, order in points:
        for endpoint in order[:args.count]:
            if endpoint not in names:
                names.append(endpoint)
    last = points[-1][2]
    names.sort(key=lambda endpoint: last[endpoint][0] if endpoint in last else 1e9)

    # Print slacks, and split each step into arrival and required time
    header = ["endpoint", "start"] + [name for name, *_ in points]
    for (first, *_), (second, *_) in zip(points, points[1:]):
        header += [f"{first}>{second} arrival", f"{first}>{second} required"]
    print("\t".join(header))
    marked = 0
    for endpoint in names:
        row = [endpoint]
        start = next((endpoints[endpoint][3] for _, _, endpoints, _ in points if endpoint in endpoints), "")
        row.append(start)
        for _, _, endpoints, _ in points:
            row.append(f"{endpoints[endpoint][0]:.2f}" if endpoint in endpoints else "-")
        for (_, _, before, _), (_, _, after, _) in zip(points, points[1:]):
            if endpoint in before and endpoint in after:
                arrival = after[endpoint][1] - before[endpoint][1]
                required = after[endpoint][2] - before[endpoint][2]
                change = arrival - required
                flag = " *" if abs(change) > args.threshold else ""
                marked += bool(flag)
                row += [f"{arrival:+.2f}{flag}", f"{required:+.2f}"]
            else:
                row += ["-", "-"]
        print("\t".join(row))
    print(f"hold_table: {len(names)} endpoints, {marked} steps over {args.threshold} ps marked with *")


if __name__ == "__main__":
    main()
