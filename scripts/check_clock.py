#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

CORNERS = ("slow", "fast")
CLOCKS = {"func": "clk_core", "shift": "clk_scan"}


def section_lines(text, title):
    lines = text.splitlines()
    underline = re.compile(r"^-{3,}$")
    for index in range(len(lines) - 1):
        if lines[index].strip() == title and underline.match(lines[index + 1].strip()):
            body = []
            for position in range(index + 2, len(lines)):
                following = lines[position + 1].strip() if position + 1 < len(lines) else ""
                if lines[position].strip() and underline.match(following):
                    break
                body.append(lines[position])
            return body
    raise ValueError(f"no section '{title}' in the plan")


def read_plan(path, arrivals_title):
    text = path.read_text()
    limits = {}
    for line in section_lines(text, "Limits"):
        match = re.match(r"^(insertion delay|skew|plan tolerance)\s+(\d+(?:\.\d+)?)\s*$", line.strip())
        if match:
            limits[match.group(1)] = float(match.group(2))
    for name in ("insertion delay", "skew", "plan tolerance"):
        if name not in limits:
            raise ValueError(f"the plan's Limits table has no row '{name}'")

    planned = {}
    for line in section_lines(text, arrivals_title):
        fields = line.split()
        if len(fields) == 5 and re.match(r"^[a-z]+$", fields[0]):
            try:
                values = [float(field) for field in fields[1:]]
            except ValueError:
                continue
            planned[fields[0]] = {
                "slow": {"gate": values[0], "mean": values[1]},
                "fast": {"gate": values[2], "mean": values[3]},
            }
    if not planned:
        raise ValueError("the plan's table of planned arrivals has no rows")
    return limits, planned


def read_report(path, mode, corner):
    lines = path.read_text().splitlines()
    header = re.match(r"^# mode (\S+) corner (\S+) clock (\S+),", lines[0] if lines else "")
    if not header:
        raise ValueError(f"{path}:1: no mode, corner and clock in the first line")
    if header.group(1, 2) != (mode, corner):
        raise ValueError(f"{path}:1: written for mode {header.group(1)} corner {header.group(2)}")
    clock = header.group(3)

    gates = {}
    sinks = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or fields[0] not in ("gate", "sink"):
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        kind, region, pin, value = fields
        try:
            arrival = float(value)
        except ValueError:
            raise ValueError(f"{path}:{number}: arrival '{value}' is not a number") from None
        if kind == "gate":
            gates[region] = arrival
        else:
            sinks.append((region, pin, arrival))
    if not sinks:
        raise ValueError(f"{path}: no sinks")
    return clock, gates, sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, type=pathlib.Path)
    parser.add_argument("--plan", required=True, type=pathlib.Path)
    parser.add_argument("--arrivals", default="Planned arrivals", help="title of the plan's section for this grade")
    args = parser.parse_args()

    faults = []
    try:
        limits, planned = read_plan(args.plan, args.arrivals)
    except (OSError, ValueError) as error:
        print(f"FAIL plan: {error}")
        return 1

    for mode, expected_clock in CLOCKS.items():
        for corner in CORNERS:
            path = args.reports / f"clock_{mode}_{corner}.txt"
            try:
                clock, gates, sinks = read_report(path, mode, corner)
            except (OSError, ValueError) as error:
                faults.append(f"{mode} {corner}: {error}")
                continue
            if clock != expected_clock:
                faults.append(f"{mode} {corner}: the report is of {clock}, not {expected_clock}")
                continue

            latest = max(sinks, key=lambda sink: sink[2])
            earliest = min(sinks, key=lambda sink: sink[2])
            skew = latest[2] - earliest[2]
            print(f"{mode:5} {corner:4} {clock} {len(sinks)} sinks, insertion {latest[2]:.1f} ps at {latest[1]}, "
                  f"skew {skew:.1f} ps (earliest {earliest[2]:.1f} ps at {earliest[1]})")
            if skew > limits["skew"]:
                faults.append(f"{mode} {corner}: {clock} skew {skew:.1f} ps over {limits['skew']:.0f}")

            # clk_scan has no insertion limit. Its skew is still held to the
            # plan's, because hold in shift mode rests on it.
            if mode == "shift":
                for tree in ("core", "ring"):
                    arrivals = [sink[2] for sink in sinks if (sink[0] == "ring") == (tree == "ring")]
                    if not arrivals:
                        faults.append(f"{mode} {corner}: no {tree} tree sinks in the report")
                        continue
                    print(f"      {tree:8} {len(arrivals)} sinks, mean {sum(arrivals) / len(arrivals):6.1f}, "
                          f"{min(arrivals):6.1f} to {max(arrivals):6.1f}")
                continue

            if latest[2] > limits["insertion delay"]:
                faults.append(f"{mode} {corner}: {clock} insertion {latest[2]:.1f} ps over "
                              f"{limits['insertion delay']:.0f}")
            for region in gates:
                if region not in planned:
                    faults.append(f"{mode} {corner}: the plan has no arrivals for the {region} gate")
            for region, plan in planned.items():
                arrivals = [sink[2] for sink in sinks if sink[0] == region]
                if region not in gates or not arrivals:
                    faults.append(f"{mode} {corner}: region {region} has no gate or no sinks in the report")
                    continue
                mean = sum(arrivals) / len(arrivals)
                gate = gates[region]
                print(f"      {region:8} gate {gate:6.1f} (plan {plan[corner]['gate']:6.1f}), "
                      f"mean {mean:6.1f} (plan {plan[corner]['mean']:6.1f}) over {len(arrivals)} sinks")
                for name, value in (("gate", gate), ("mean", mean)):
                    if abs(value - plan[corner][name]) > limits["plan tolerance"]:
                        faults.append(f"{mode} {corner}: {region} {name} {value:.1f} ps is more than "
                                      f"{limits['plan tolerance']:.0f} ps off the plan's {plan[corner][name]:.1f}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print("PASS clock tree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
