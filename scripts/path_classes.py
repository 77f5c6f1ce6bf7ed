#!/usr/bin/env python3
"""Slack histogram and failing paths by class, from flow/slack_report.tcl's table."""
import argparse
import collections
import csv
import re
import sys

COLUMNS = ["slack", "start", "end", "start_kind", "end_kind", "cells", "cell_ps", "wire_ps", "fanout", "fanout_pin"]


def read_paths(path):
    with open(path) as file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise ValueError(f"{path}: header is {header}, expected {COLUMNS}")
        rows = []
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                raise ValueError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            for key in ("slack", "cell_ps", "wire_ps"):
                row[key] = float(row[key])
            for key in ("cells", "fanout"):
                row[key] = int(row[key])
            rows.append(row)
    return rows


def classify(row, fanout_limit, wire_share):
    if row["start_kind"] == "port" or row["end_kind"] == "port":
        return "port"
    if row["start_kind"] == "macro" or row["end_kind"] == "macro":
        return "macro access"
    if row["fanout"] >= fanout_limit:
        return "fan-out"
    delay = row["cell_ps"] + row["wire_ps"]
    if delay > 0 and row["wire_ps"] / delay >= wire_share:
        return "wire"
    return "logic depth"


def unit_of(name):
    # Register or macro name, with bus indexes and the synthesis suffix folded
    name = name.rsplit("/", 1)[0] if "/" in name else name
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths")
    parser.add_argument("--bin", type=float, default=10.0)
    parser.add_argument("--fanout", type=int, default=32)
    parser.add_argument("--wire-share", type=float, default=0.4)
    parser.add_argument("--groups", type=int, default=12)
    args = parser.parse_args()
    try:
        rows = read_paths(args.paths)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    if not rows:
        print("FAIL no paths in the table")
        return 1

    # HISTOGRAM
    print(f"slack histogram, {len(rows)} endpoints, bins of {args.bin:.0f} ps")
    bins = collections.Counter(int((row["slack"] // args.bin) * args.bin) for row in rows)
    for low in sorted(bins):
        print(f"  {low:+5d} to {low + args.bin:+5.0f}  {bins[low]:6d}")

    # FAILING PATHS BY CLASS
    failing = [row for row in rows if row["slack"] < 0]
    print(f"\nfailing endpoints: {len(failing)}")
    classes = collections.defaultdict(list)
    for row in failing:
        classes[classify(row, args.fanout, args.wire_share)].append(row)
    for name, members in sorted(classes.items(), key=lambda item: min(r["slack"] for r in item[1])):
        worst = min(members, key=lambda r: r["slack"])
        print(f"\n{name}: {len(members)} endpoints, worst {worst['slack']:+.1f} ps")
        groups = collections.defaultdict(list)
        for row in members:
            groups[(unit_of(row["start"]), unit_of(row["end"]))].append(row)
        ranked = sorted(groups.items(), key=lambda item: min(r["slack"] for r in item[1]))
        for (start, end), group in ranked[:args.groups]:
            first = min(group, key=lambda r: r["slack"])
            print(f"  {first['slack']:+7.1f}  {len(group):4d}  {start} -> {end}  "
                  f"({first['cells']} cells, cell {first['cell_ps']:.0f} ps, wire {first['wire_ps']:.0f} ps, "
                  f"fanout {first['fanout']} at {first['fanout_pin']})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
