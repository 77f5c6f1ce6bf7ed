#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import re
import sys

from check_gating import NetlistError, read_netlist

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
CELL_SUFFIX = re.compile(r"_ASAP7_75t_([A-Za-z]+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# DEF statements outside sections, and sections that end with END NAME
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY",
                  "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "NAMESCASESENSITIVE"}
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
                "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
                "SCANCHAINS", "GROUPS", "BEGINEXT"}


# DEF
def read_def(path):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(f"cannot read {path}: {error}")

    def fail(number, message):
        text = lines[number - 1].strip() if 0 < number <= len(lines) else ""
        raise NetlistError(f"{path}:{number}: {message}: {text[:160]}")

    masters = []
    design = None
    section = None
    declared = None
    statement = []
    start = 0
    finished = False
    for number, line in enumerate(lines, start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if finished:
            fail(number, "text after END DESIGN")

        # SECTIONS OTHER THAN COMPONENTS
        if section not in (None, "COMPONENTS"):
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
            continue

        # COMPONENTS
        if section == "COMPONENTS":
            if not statement and words == ["END", "COMPONENTS"]:
                if len(masters) != declared:
                    fail(number, f"COMPONENTS declares {declared} and lists {len(masters)}")
                section = None
                continue
            if not statement:
                start = number
                if words[0] != "-" or len(words) < 3:
                    fail(number, "expected '- name master'")
            statement += words
            if statement[-1] == ";" or statement[-1].endswith(";"):
                masters.append(statement[2])
                statement = []
            continue

        # TOP LEVEL
        keyword = words[0]
        if keyword == "END" and words[1:] == ["DESIGN"]:
            finished = True
        elif keyword in DEF_SECTIONS:
            section = keyword
            if keyword == "COMPONENTS":
                if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                    fail(number, "expected COMPONENTS count ;")
                declared = int(words[1])
        elif keyword in DEF_STATEMENTS:
            if keyword == "DESIGN":
                design = words[1] if len(words) > 1 else None
            if not line.rstrip().endswith(";"):
                fail(number, "statement does not end on its line")
        else:
            fail(number, f"DEF statement not understood ({keyword})")

    if statement:
        fail(start, "component statement without ';'")
    if section is not None:
        raise NetlistError(f"{path}: section {section} has no END")
    if not finished:
        raise NetlistError(f"{path}: no END DESIGN")
    if declared is None:
        raise NetlistError(f"{path}: no COMPONENTS section")
    return design, masters


def main():
    parser = argparse.ArgumentParser(description="Cell counts by threshold voltage flavour.")
    parser.add_argument("layout", help="flat gate-level Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--max-slvt", type=float, required=True, help="highest passing SLVT share, in percent")
    parser.add_argument("--top", default="vet_engine")
    parser.add_argument("--macro", action="append", default=None,
                        help="master name pattern of a macro (default fakeram_* and fakeregfile_*)")
    args = parser.parse_args()
    macro_patterns = args.macro or ["fakeram_*", "fakeregfile_*"]

    try:
        if args.layout.endswith(".def"):
            design, masters = read_def(args.layout)
            if design != args.top:
                raise NetlistError(f"{args.layout}: DESIGN is {design}, not {args.top}")
        else:
            masters = [instance.master for instance in read_netlist(args.layout, args.top).instances]
    except NetlistError as error:
        print(f"check_vt: FAIL: {error}")
        return 2

    flavours = collections.Counter()
    physical = 0
    macros = collections.Counter()
    unknown = collections.Counter()
    for master in masters:
        suffix = CELL_SUFFIX.search(master)
        if suffix:
            flavour = FLAVOURS.get(suffix.group(1))
            if flavour is None:
                unknown[master] += 1
            elif PHYSICAL.match(master):
                physical += 1
            else:
                flavours[flavour] += 1
        elif any(fnmatch.fnmatchcase(master, pattern) for pattern in macro_patterns):
            macros[master] += 1
        else:
            unknown[master] += 1

    if unknown:
        names = ", ".join(f"{name} ({count})" for name, count in unknown.most_common(5))
        print(f"check_vt: FAIL: masters of no known flavour and not macros: {names}")
        return 2
    total = sum(flavours.values())
    if total == 0:
        print(f"check_vt: FAIL: no standard cells in {args.layout}")
        return 2

    print(f"layout       {args.layout}")
    listed = ", ".join(f"{name} {count}" for name, count in sorted(macros.items()))
    print(f"macros       {sum(macros.values())}" + (f" ({listed})" if listed else ""))
    print(f"physical     {physical} (taps, fill, decap)")
    print(f"cells        {total}")
    for flavour in FLAVOURS.values():
        print(f"  {flavour:6s} {flavours[flavour]:8d}  {100.0 * flavours[flavour] / total:6.2f}%")
    share = 100.0 * flavours["SLVT"] / total
    verdict = "PASS" if share <= args.max_slvt else "FAIL"
    print(f"check_vt: {verdict}: SLVT {share:.2f}% of cells (at most {args.max_slvt:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
