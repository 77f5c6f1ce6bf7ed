#!/usr/bin/env python3
import argparse
import re
import sys

# A case file holds one edit a line, with positions counted from the scan input:
#   cut CHAIN POSITION                    the flop's SI is left open
#   swap CHAIN POSITION CHAIN POSITION    the two flops exchange their SI nets


def netlist_name(order_name):
    name = re.sub(r"\\([\[\]])", r"\1", order_name)
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name


def read_order(path):
    chains = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            if line.strip():
                chain, name = line.split(None, 1)
                chains.setdefault(int(chain), []).append(netlist_name(name.strip()))
    return chains


def find_si(text, instance):
    found = re.search(r"\bSDF\w+ " + re.escape(instance) + r" +\(", text)
    if not found:
        sys.exit(f"break_chain: no scan flop {instance}")
    end = text.find(");", found.end())
    match = re.compile(r"\.SI\(([^()]*)\)").search(text, found.end(), end)
    if not match:
        sys.exit(f"break_chain: {instance} has no SI pin")
    return match


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with scan links cut or swapped.")
    parser.add_argument("case")
    parser.add_argument("netlist")
    parser.add_argument("order", help="scan_order.txt")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    chains = read_order(args.order)
    with open(args.netlist, encoding="utf-8") as handle:
        text = handle.read()

    # EDITS
    # Spans are replaced from the end of the text so earlier offsets stay valid
    edits = []
    with open(args.case, encoding="utf-8") as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "cut" and len(words) == 3:
                match = find_si(text, chains[int(words[1])][int(words[2])])
                edits.append((match.start(1), match.end(1), ""))
            elif words[0] == "swap" and len(words) == 5:
                first = find_si(text, chains[int(words[1])][int(words[2])])
                second = find_si(text, chains[int(words[3])][int(words[4])])
                edits.append((first.start(1), first.end(1), second.group(1)))
                edits.append((second.start(1), second.end(1), first.group(1)))
            else:
                sys.exit(f"break_chain: {args.case}:{number}: unparsed line: {line.strip()}")
    if not edits:
        sys.exit(f"break_chain: {args.case} holds no edit")

    for start, end, net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"break_chain: {len(edits)} SI pins changed in {args.output}")


if __name__ == "__main__":
    main()
