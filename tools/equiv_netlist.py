#!/usr/bin/env python3
import argparse
import re
import sys

EMPTY_INSTANCE = re.compile(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(\s*\)\s*;\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # PORT LIST OF THE TOP
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"{args.netlist}: no module {args.top}")
    ports = [name.strip() for name in header.group(1).split(",")]
    for port in args.remove_port:
        if port not in ports:
            sys.exit(f"{args.netlist}: {args.top} has no port {port}")
    kept = [name for name in ports if name not in args.remove_port]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # DECLARATIONS
    for port in args.remove_port:
        declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire {match.group(2) or ''}{port};", text)
        if count != 1:
            sys.exit(f"{args.netlist}: {count} output declarations of {port}")

    # INSTANCES WITHOUT PINS
    lines = text.split("\n")
    dropped = 0
    with open(args.output, "w") as target:
        for line in lines:
            if EMPTY_INSTANCE.match(line) and not line.lstrip().startswith("module"):
                dropped += 1
                continue
            target.write(line + "\n")
    print(f"{args.output}: {len(args.remove_port)} ports made internal, {dropped} instances without pins left out")


if __name__ == "__main__":
    main()
