#!/usr/bin/env python3
"""Cell counts of a gate netlist by kind and threshold flavor."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}
FLAVORS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


def kind_of(cell):
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "registers"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("BUF", "HB")):
        return "buffers"
    if cell.startswith("INV"):
        return "inverters"
    if cell.startswith(("TIEHI", "TIELO")):
        return "ties"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--slack", help="file of 'name picoseconds' lines, the worst slack of each timing")
    parser.add_argument("--max-share", action="append", default=[],
                        help="FLAVOR=SHARE, the most of all standard cells that one flavor may take")
    args = parser.parse_args()

    print(f"counting cells in {args.netlist}")
    with open(args.netlist) as netlist:
        text = netlist.read()
    counts = {}
    flavors = {}
    macros = {}
    for match in INSTANCE.finditer(text):
        cell = match.group(1)
        if cell in KEYWORDS:
            continue
        flavor = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", cell)
        if not flavor:
            macros[cell] = macros.get(cell, 0) + 1
            continue
        kind = kind_of(cell)
        counts[kind] = counts.get(kind, 0) + 1
        if kind != "physical":
            name = FLAVORS[flavor.group(1)]
            flavors[name] = flavors.get(name, 0) + 1

    standard = sum(flavors.values())
    if standard == 0:
        print("FAIL: no standard cell found")
        return 1
    print(f"standard cells {standard}")
    for kind in ("logic", "inverters", "buffers", "registers", "clock gates", "ties", "physical"):
        print(f"  {kind:12s} {counts.get(kind, 0)}")
    for name, count in sorted(macros.items()):
        print(f"macro {name} {count}")
    for name, count in sorted(flavors.items()):
        print(f"flavor {name} {count} ({100.0 * count / standard:.1f}%)")
    if args.slack:
        with open(args.slack) as slacks:
            lines = [line.split() for line in slacks if line.strip()]
        if not lines or any(len(words) != 2 for words in lines):
            print(f"FAIL: no worst slack, or an unread line, in {args.slack}")
            return 1
        for name, value in lines:
            print(f"worst slack, {name.replace('_', ' ')}: {float(value):.0f} ps")

    failed = False
    for limit in args.max_share:
        name, share = limit.split("=")
        found = flavors.get(name, 0) / standard
        verdict = "PASS" if found <= float(share) else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}: {name} share {100.0 * found:.1f}% against at most {100.0 * float(share):.0f}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
