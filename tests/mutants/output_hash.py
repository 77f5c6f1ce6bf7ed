#!/usr/bin/env python3
"""Runs the bench with the output hash probe and compares two designs run by run."""

import argparse
import json
import pathlib
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# Every run starts from all ones with the first seed, as sign-off's mutant runs do
START = ["+verilator+seed+1", "+verilator+rand+reset+1"]
HASH_LINE = re.compile(r"^OUTPUT HASH (\S+) ([0-9a-f]{16})(?: core cycles (\d+) ring cycles (\d+))?$")


def bench_runs(design_json):
    design = json.loads(pathlib.Path(design_json).read_text())
    period = design["clocks"][0]["period_ns"]
    return [(entry.split(), f"+period_ns={period}") for entry in design["bench"]["plusargs"]]


def run_name(args):
    return ",".join(arg.lstrip("+") for arg in args)


def run_one(bench, out, args, period, extra, trace):
    name = run_name(args)
    log = out / f"{name}.log"
    command = [str(bench), *START, *args, period, *extra]
    if trace:
        command.append(f"+output_trace={out / (name + '.trace')}")
    with log.open("w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=600).returncode
    groups = {}
    cycles = None
    verdict = "no verdict"
    for line in log.read_text(errors="replace").splitlines():
        match = HASH_LINE.match(line)
        if match:
            groups[match.group(1)] = match.group(2)
            if match.group(3):
                cycles = int(match.group(3))
        elif line in ("BENCH PASS",) or line.startswith("BENCH FAIL"):
            verdict = line
    return name, {"status": status, "verdict": verdict, "cycles": cycles, "groups": groups}


def command_run(options):
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    runs = bench_runs(options.design)
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(
            lambda run: run_one(options.bench, out, run[0], run[1], options.plusarg, options.trace), runs))
    table = dict(results)
    (out / "hashes.json").write_text(json.dumps(table, indent=1))
    missing = [name for name, result in table.items() if "all" not in result["groups"]]
    for name, result in table.items():
        print(f"{name}: {result['groups'].get('all', 'no hash')}, {result['cycles']} cycles, {result['verdict']}")
    if missing:
        print(f"no hash from {len(missing)} runs: {', '.join(missing)}")
        return 1
    return 0


def first_changes(reference, copy, limit):
    """First lines in which the two output traces differ, for each group"""
    def events(path):
        found = {}
        for line in path.read_text().splitlines():
            clock, cycle, group, value = line.split()
            found.setdefault(group, []).append((int(cycle), value))
        return found
    left = events(reference)
    right = events(copy)
    lines = []
    for group in sorted(set(left) | set(right)):
        a = left.get(group, [])
        b = right.get(group, [])
        if a == b:
            continue
        shown = 0
        for index in range(max(len(a), len(b))):
            one = a[index] if index < len(a) else None
            two = b[index] if index < len(b) else None
            if one != two:
                lines.append(f"  {group}: change {index} at cycle {one[0] if one else '-'} to {one[1] if one else '-'}"
                             f" in the reference, at cycle {two[0] if two else '-'} to {two[1] if two else '-'} in the copy")
                shown += 1
                if shown == limit:
                    break
    return lines


def command_compare(options):
    reference_dir = pathlib.Path(options.reference)
    copy_dir = pathlib.Path(options.copy)
    reference = json.loads((reference_dir / "hashes.json").read_text())
    copy = json.loads((copy_dir / "hashes.json").read_text())
    if set(reference) != set(copy):
        print("the two designs ran different runs")
        return 1
    differing = 0
    for name in reference:
        groups = reference[name]["groups"]
        other = copy[name]["groups"]
        if "all" not in groups or "all" not in other:
            print(f"{name}: no hash")
            return 1
        changed = sorted(group for group in groups if group != "all" and groups[group] != other.get(group))
        if not changed:
            print(f"{name}: equal {groups['all']}")
            continue
        differing += 1
        print(f"{name}: DIFFERS in {' '.join(changed)}")
        trace_a = reference_dir / f"{name}.trace"
        trace_b = copy_dir / f"{name}.trace"
        if trace_a.exists() and trace_b.exists():
            print("\n".join(first_changes(trace_a, trace_b, options.changes)))
    print(f"{differing} of {len(reference)} runs differ")
    if options.expect_differ:
        return 0 if differing > 0 else 1
    return 0 if differing == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run")
    run.add_argument("--bench", required=True)
    run.add_argument("--out", required=True)
    run.add_argument("--design", default="design.json")
    run.add_argument("--plusarg", action="append", default=[])
    run.add_argument("--trace", action="store_true")
    run.add_argument("-j", "--jobs", type=int, default=4)
    compare = commands.add_parser("compare")
    compare.add_argument("reference")
    compare.add_argument("copy")
    compare.add_argument("--expect-differ", action="store_true")
    compare.add_argument("--changes", type=int, default=3)
    options = parser.parse_args()
    return command_run(options) if options.command == "run" else command_compare(options)


if __name__ == "__main__":
    sys.exit(main())
