#!/usr/bin/env python3
"""Timeline of the slowest read answers of a bench run, from a bench copy with trace prints."""
import argparse
import pathlib
import re
import shutil
import sys

# Each print goes in after an anchor line that must occur exactly once
PRINTS = {
    "vet_tb.sv": [
        ("      last_accept_tag = req_tag;\n",
         '      $display("TRACE accept %0d tag %0d write %0d addr %h", cycle, req_tag, req_write, req_addr);\n'),
        ("        answer_edge[seen_rsp_tag] = cycle;\n",
         '        $display("TRACE response %0d tag %0d", cycle, seen_rsp_tag);\n'),
    ],
    "vet_tb_channel.sv": [
        ("        scheduled.push_back(command);\n",
         '        $display("TRACE scheduled %0d port %0d addr %h id %0d write %0d accepted %0d due %0d",'
         " cycle, PORT, command.addr, command.id, command.write, command.accept, command.due);\n"),
        ("          next_rd_id <= beat.id;\n",
         '          $display("TRACE beat %0d port %0d id %0d last %0d", cycle, PORT, beat.id, beat.last);\n'),
        ("        read_credits++;\n",
         '        $display("TRACE read_credit %0d port %0d", cycle, PORT);\n'),
    ],
}


def instrument(source, target):
    target.mkdir(parents=True, exist_ok=True)
    for path in source.glob("*.sv"):
        shutil.copy(path, target / path.name)
    for name, prints in PRINTS.items():
        text = (source / name).read_text()
        for anchor, line in prints:
            count = text.count(anchor)
            if count != 1:
                raise SystemExit(f"{source / name}: anchor {anchor.strip()!r} occurs {count} times, expected once")
            text = text.replace(anchor, anchor + line)
        (target / name).write_text(text)
    print(f"bench copy with trace prints in {target}")


def timeline(log, start, end, limit, context):
    lines = log.read_text(errors="replace").splitlines()
    first = next((i for i, line in enumerate(lines) if start in line), None)
    if first is None:
        raise SystemExit(f"{log}: no line holds {start!r}")
    last = next((i for i in range(first + 1, len(lines)) if end in lines[i]), None)
    if last is None:
        raise SystemExit(f"{log}: no line after {start!r} holds {end!r}")
    accepted = {}
    answers = []
    for number in range(last):
        line = lines[number]
        match = re.match(r"TRACE accept (\d+) tag (\d+) write (\d) addr (\w+)$", line)
        if match:
            if match[3] == "0":
                accepted[int(match[2])] = (int(match[1]), match[4], number)
            continue
        match = re.match(r"TRACE response (\d+) tag (\d+)$", line)
        if match:
            tag = int(match[2])
            if tag not in accepted:
                raise SystemExit(f"{log}:{number + 1}: response to tag {tag}, which no read request holds")
            edge, address, line_number = accepted.pop(tag)
            if line_number > first:
                answers.append((int(match[1]) - edge, tag, edge, address, line_number, number))
        elif line.startswith("TRACE"):
            if not re.match(r"TRACE (scheduled|beat|read_credit) \d+ port \d", line):
                raise SystemExit(f"{log}:{number + 1}: unread trace line {line!r}")
    if not answers:
        raise SystemExit(f"{log}: no read answered between {start!r} and {end!r}")
    answers.sort(key=lambda answer: (-answer[0], answer[2]))
    for answer, tag, edge, address, _, _ in answers:
        print(f"read tag {tag} address {address} requested {edge} answered in {answer}")
    slowest = answers[0]
    if slowest[0] < limit:
        print(f"slowest answer {slowest[0]} cycles, under {limit}")
        return
    print(f"\ntimeline of tag {slowest[1]}, {slowest[0]} cycles")
    for line in lines[max(first, slowest[4] - context):slowest[5] + 1]:
        if line.startswith("TRACE"):
            print("  " + line[6:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    copy = commands.add_parser("instrument", help="copy the bench and add the trace prints")
    copy.add_argument("source", type=pathlib.Path)
    copy.add_argument("target", type=pathlib.Path)
    read = commands.add_parser("timeline", help="answers between two bench lines, and the slowest one's timeline")
    read.add_argument("log", type=pathlib.Path)
    read.add_argument("--start", required=True, help="text of the bench line that opens the window")
    read.add_argument("--end", required=True, help="text of the bench line that closes it")
    read.add_argument("--limit", type=int, default=0, help="print the timeline of a slowest answer from this many cycles")
    read.add_argument("--context", type=int, default=40, help="trace lines before the slowest request")
    arguments = parser.parse_args()
    if arguments.command == "instrument":
        instrument(arguments.source, arguments.target)
    else:
        timeline(arguments.log, arguments.start, arguments.end, arguments.limit, arguments.context)


if __name__ == "__main__":
    sys.exit(main())
