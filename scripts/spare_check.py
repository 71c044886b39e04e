#!/usr/bin/env python3
"""Spare cells of a final netlist against the list that placement wrote."""

import argparse
import re
import sys

from gate_netlist import Design, read_modules

# Cell name prefixes of each kind of spare
KINDS = {
    "tie": ("TIELO", "TIEHI"),
    "inverter": ("INV",),
    "nand": ("NAND2",),
    "nor": ("NOR2",),
    "mux": ("AO22",),
    "flop": ("SDFH",),
}
HEADER = re.compile(r"^# base (\d+) synthesized standard cells, share ([0-9.]+), groups (\d+)$")

failures = []


def verdict(passed, text):
    print(f"{'PASS' if passed else 'FAIL'}: {text}")
    if not passed:
        failures.append(text)


def read_list(path):
    """The flow's list: its base, share and group count, and one row a cell."""
    base = share = groups = None
    rows = []
    with open(path) as listing:
        lines = listing.read().splitlines()
    for number, line in enumerate(lines, 1):
        match = HEADER.match(line)
        if match:
            base, share, groups = int(match.group(1)), float(match.group(2)), int(match.group(3))
        elif line.startswith("#") or line.startswith("instance\t"):
            continue
        else:
            fields = line.split("\t")
            if len(fields) != 6 or fields[2] not in KINDS:
                raise SystemExit(f"FAIL: {path} line {number} is not a spare row: {line!r}")
            rows.append({"name": fields[0], "master": fields[1], "kind": fields[2], "group": int(fields[3])})
    if base is None:
        raise SystemExit(f"FAIL: {path} has no line giving the base, share and groups")
    if not rows:
        raise SystemExit(f"FAIL: {path} lists no spare")
    return base, share, groups, rows


def read_changes(path):
    """A metal change list: instance, pin and the net that the pin moved to."""
    changes = []
    with open(path) as listing:
        for number, line in enumerate(listing.read().splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3:
                raise SystemExit(f"FAIL: {path} line {number} is not instance, pin and net: {line!r}")
            # The layout database escapes brackets in instance names, the netlist does not
            changes.append((fields[0].replace("\\", ""), fields[1], fields[2]))
    return changes


def read_summary(path):
    with open(path) as summary:
        for line in summary:
            match = re.match(r"^standard cells (\d+)$", line.strip())
            if match:
                return int(match.group(1))
    raise SystemExit(f"FAIL: {path} gives no count of standard cells")


def read_directions(paths, masters):
    """Signal pin directions of the listed masters, from the cell LEFs."""
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1] if words[1] in masters else None
                    pin = None
                elif master and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    if pin not in ("VDD", "VSS"):
                        directions.setdefault(master, {})[pin] = words[1]
                elif master and len(words) >= 2 and words[0] == "END" and words[1] == master:
                    master = None
    missing = sorted(set(masters) - set(directions))
    if missing:
        raise SystemExit(f"FAIL: no LEF gives the pins of {', '.join(missing)}")
    return directions


def check(args):
    print(f"spare cells of {args.level}: list {args.list}, netlist {args.netlist}")
    base, share, groups, rows = read_list(args.list)
    synthesized = read_summary(args.summary)
    counts = {}
    for row in rows:
        counts[row["kind"]] = counts.get(row["kind"], 0) + 1
    spares = len(rows) - counts.get("tie", 0)
    print(f"list: {len(rows)} cells in {groups} groups, " +
          ", ".join(f"{counts.get(kind, 0)} {kind}" for kind in KINDS))

    # The list against the synthesized count and the share
    verdict(base == synthesized, f"base of {base} cells equals the synthesized count {synthesized} in {args.summary}")
    per_group = spares / groups
    if args.groups:
        expected = int(args.groups)
        rule = "set in the level's flow settings"
    else:
        expected = max(1, round(share * synthesized / per_group))
        rule = f"for {100.0 * share:g}%"
    verdict(groups == expected and len({row["group"] for row in rows}) == groups,
            f"{groups} groups of {per_group:g} spares, {spares} spares or {100.0 * spares / synthesized:.2f}% "
            f"of {synthesized} cells, against {expected} groups {rule}")
    compositions = {}
    for row in rows:
        compositions.setdefault(row["group"], []).append(row["kind"])
    kinds = {tuple(sorted(composition)) for composition in compositions.values()}
    verdict(len(kinds) == 1 and all(kind in next(iter(kinds)) for kind in KINDS),
            f"every group holds {', '.join(sorted(next(iter(kinds))))}" if len(kinds) == 1
            else f"{len(kinds)} different group compositions")

    # The listed cells in the netlist
    print(f"reading {args.netlist}")
    design = Design(read_modules([args.netlist]), args.level)
    leaves = {instance.name: instance for _, instance in design.leaves}
    ports = {design.root(bit) for port in design.top.ports for bit in design.top.bits(port)}
    directions = read_directions(args.lef, {row["master"] for row in rows})
    print(f"{len(leaves)} cells in the netlist")

    listed = {row["name"] for row in rows}
    kinds_of = {row["name"]: row["kind"] for row in rows}

    # The metal change: each listed pin on its net, and the spares that it uses
    changes = read_changes(args.changes) if args.changes else []
    changed_pins = {(instance, pin): net for instance, pin, net in changes}
    used = sorted({instance for instance, _, _ in changes if instance in listed and kinds_of[instance] != "tie"})
    if args.changes:
        print(f"change list {args.changes}: {len(changes)} pins, {len(used)} spares used")
        astray = []
        for (name, pin), net in sorted(changed_pins.items()):
            instance = leaves.get(name)
            bits = instance.pins.get(pin, []) if instance else []
            if not bits or design.root(bits[0]) != design.root(net):
                astray.append(f"{name}/{pin} is not on {net}")
        for item in astray[:5]:
            print(f"  {item}")
        verdict(not astray, f"{len(astray)} of the change list's {len(changes)} pins off their listed net")
        for kind in KINDS:
            if kind == "tie":
                continue
            kind_used = sum(1 for name in used if kinds_of[name] == kind)
            print(f"spares {kind}: {kind_used} used, {counts.get(kind, 0) - kind_used} left")
    found = {}
    missing, wrong, floating, untied, driving = [], [], [], [], []
    for row in rows:
        instance = leaves.get(row["name"])
        if instance is None:
            missing.append(row["name"])
            continue
        if instance.cell != row["master"] or not instance.cell.startswith(KINDS[row["kind"]]):
            wrong.append(f"{row['name']} is {instance.cell}, listed as {row['master']} ({row['kind']})")
            continue
        found[row["kind"]] = found.get(row["kind"], 0) + 1
        for pin, direction in directions[row["master"]].items():
            if (row["name"], pin) in changed_pins:
                continue
            bits = instance.pins.get(pin, [])
            if direction == "INPUT":
                if not bits:
                    floating.append(f"{row['name']}/{pin}")
                    continue
                drivers = [other for other, other_pin in design.pins_on.get(design.root(bits[0]), [])
                           if other.cell.startswith(KINDS["tie"]) and other.name in listed]
                if not drivers:
                    untied.append(f"{row['name']}/{pin}")
            elif bits:
                net = design.root(bits[0])
                loads = [f"{other.name}/{other_pin}" for other, other_pin in design.pins_on.get(net, [])
                         if other is not instance]
                if row["kind"] == "tie":
                    loads = [load for load in loads if load.split("/")[0] not in listed]
                loads = [load for load in loads if tuple(load.split("/", 1)) not in changed_pins]
                if loads or net in ports:
                    driving.append(f"{row['name']}/{pin} drives {', '.join(loads[:3]) or 'a port'}")

    # Unlisted spares, such as copies that a repair made
    extra = sorted(name for name in leaves if name.startswith("spare_") and name not in listed)

    for label, items in (("listed spares missing from the netlist", missing),
                         ("spares of another cell than listed", wrong),
                         ("spare inputs left open", floating),
                         ("spare inputs not on a listed tie cell", untied),
                         ("spare outputs connected to other cells or ports", driving),
                         ("spare cells in the netlist that the list lacks", extra)):
        for item in items[:5]:
            print(f"  {item}")
        verdict(not items, f"{len(items)} {label}")
    for kind in KINDS:
        verdict(found.get(kind, 0) == counts.get(kind, 0),
                f"{found.get(kind, 0)} {kind} cells in the netlist against {counts.get(kind, 0)} placed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--list", required=True, help="spare list that placement wrote")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--summary", required=True, help="cell summary of the synthesized netlist")
    parser.add_argument("--groups", default="", help="number of groups that the level sets, if any")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    parser.add_argument("--changes", help="metal change list whose spares and pins are in use")
    args = parser.parse_args()
    try:
        check(args)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        print("SPARE CHECK FAILED")
        return 1
    if failures:
        print(f"SPARE CHECK FAILED: {len(failures)} checks missed")
        return 1
    print("SPARE CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
