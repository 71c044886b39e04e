"""Floorplan and scan check of one level."""

import argparse
import re
import sys

import odb

TAG_MACRO = "fakeram_256x64"
PAIR_CHANNEL_UM = (6.0, 10.0)
BANK_CHANNEL_UM = 12.0
BUS_BAND_UM = 10.0
SLICE_ASPECT = (1.4, 0.02)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.MULTILINE)

failures = []


def verdict(passed, text):
    print(f"{'PASS' if passed else 'FAIL'}: {text}")
    if not passed:
        failures.append(text)


def read_layout(lefs, def_file):
    database = odb.dbDatabase.create()
    for lef in lefs:
        library = odb.read_lef(database, lef)
        if database.getTech() is None or (lef != lefs[0] and library is None):
            raise SystemExit(f"FAIL: cannot read {lef}")
    chip = odb.read_def(database.getTech(), def_file)
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"FAIL: cannot read {def_file}")
    return database, chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def physical_only(master):
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"):
        return True
    return all(term.getSigType() in ("POWER", "GROUND") for term in master.getMTerms())


# Count utilization as at the floorplan: synthesized cells and macros over the
# core, so that scan flops, taps and repair buffers added later do not count
def check_outline(args, block):
    """The die against the outline frozen at RTL freeze, to the nanometre."""
    x0, y0, x1, y1 = box_um(block, block.getDieArea())
    width, height = x1 - x0, y1 - y0
    try:
        frozen = [float(value) for value in args.outline.split()]
    except ValueError:
        frozen = []
    if len(frozen) != 2:
        verdict(False, f"outline: cannot read the frozen outline '{args.outline}'")
        return
    moved = abs(width - frozen[0]) > 0.0005 or abs(height - frozen[1]) > 0.0005 or x0 != 0 or y0 != 0
    verdict(not moved, f"outline {width:.3f} x {height:.3f} um from ({x0:g}, {y0:g}) "
            f"against the frozen {frozen[0]:.3f} x {frozen[1]:.3f} um from the origin")


# Rows of the pending list by key, the first word of each row
def pending_rows(path):
    rows = {}
    if not path:
        return rows
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                key, _, text = line.strip().partition(" ")
                rows.setdefault(key, []).append(text.strip())
    return rows


# A row's figure opens its text as a percentage, and holds the run's figure
# when the two agree to the row's decimals
def row_percent(text):
    match = re.match(r"(-?\d+(?:\.\d+)?)\s*%(?=[\s,;:]|$)", text)
    return match.group(1) if match else None


def holds(written, value):
    places = len(written.partition(".")[2])
    return f"{value:.{places}f}" == written


def check_utilization(args, database, block):
    masters = {}
    for library in database.getLibs():
        for master in library.getMasters():
            masters[master.getName()] = master
    with open(args.netlist) as netlist:
        text = netlist.read()
    area = 0.0
    unknown = set()
    for match in INSTANCE.finditer(text):
        name = match.group(1)
        if name in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        master = masters.get(name)
        if master is None:
            unknown.add(name)
            continue
        if not physical_only(master):
            area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    if unknown:
        verdict(False, f"utilization: no LEF for {', '.join(sorted(unknown))}")
        return
    x0, y0, x1, y1 = box_um(block, block.getCoreArea())
    core = (x1 - x0) * (y1 - y0)
    used = 100.0 * area / core
    print(f"core {x1 - x0:.2f} x {y1 - y0:.2f} um, synthesized cells and macros {area:.0f} um2")
    if args.utilization:
        target = float(args.utilization)
        text = f"utilization at the floorplan {used:.1f}% against {target:.0f}% +- {args.tolerance}"
        key = f"checks-{args.level}/utilization"
        rows = pending_rows(args.pending).get(key, [])
        figures = [row_percent(row) for row in rows]
        shown = ", ".join(f"{figure}%" if figure else "no figure" for figure in figures)
        if abs(used - target) <= args.tolerance or not rows:
            verdict(abs(used - target) <= args.tolerance, text)
        elif None in figures:
            verdict(False, f"{text}, and a row of {key} in {args.pending} opens with no figure in %")
        elif any(holds(figure, used) for figure in figures):
            print(f"OPEN: {text}, listed as {shown} under {key} in {args.pending}")
        else:
            verdict(False, f"{text}, listed as {shown} under {key} in {args.pending}, "
                    f"which is not the figure measured")
    else:
        print(f"utilization at the floorplan {used:.1f}%, which has no target at this level")


def macros_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def check_keepouts(args, block):
    halo_x, halo_y = (float(value) for value in args.halo.split())
    zones = []
    for macro in macros_of(block):
        x0, y0, x1, y1 = box_um(block, macro.getBBox())
        zones.append((macro.getName(), x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y))
    inside = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        for name, zx0, zy0, zx1, zy1 in zones:
            if x0 < zx1 - 1e-3 and x1 > zx0 + 1e-3 and y0 < zy1 - 1e-3 and y1 > zy0 + 1e-3:
                inside.append(f"{inst.getName()} by {name}")
    for text in inside[:5]:
        print(f"  in a halo: {text}")
    verdict(not inside, f"no cell within the {halo_x:g} x {halo_y:g} um halo of {len(zones)} macros "
            f"({len(inside)} found)")
    blockages = len(block.getBlockages())
    print(f"{blockages} placement blockages")


def check_pins(block):
    die_x0, die_y0, die_x1, die_y1 = box_um(block, block.getDieArea())
    off_edge = []
    unplaced = []
    layers = {}
    count = 0
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        pins = term.getBPins()
        if not pins or any(pin.getPlacementStatus() == "NONE" for pin in pins):
            unplaced.append(term.getName())
            continue
        for pin in pins:
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                layers[layer] = layers.get(layer, 0) + 1
                if abs(microns(block, box.xMin()) - die_x0) > 1e-3:
                    off_edge.append(term.getName())
    verdict(not unplaced, f"every one of {count} signal ports placed ({len(unplaced)} unplaced)")
    for name in sorted(set(off_edge))[:5]:
        print(f"  off the west edge: {name}")
    verdict(not off_edge, f"every signal port on the west edge ({len(set(off_edge))} elsewhere)")
    return layers


def check_bank_macros(block):
    tags = [macro for macro in macros_of(block) if macro.getMaster().getName() == TAG_MACRO]
    verdict(len(tags) == 16, f"16 tag way macros ({len(tags)} found)")
    rows = {}
    for macro in tags:
        rows.setdefault(macro.getBBox().yMin(), []).append(macro)
    pairs = 0
    for row in rows.values():
        row.sort(key=lambda macro: macro.getBBox().xMin())
        for left, right in zip(row[0::2], row[1::2]):
            gap = microns(block, right.getBBox().xMin() - left.getBBox().xMax())
            good = (str(left.getOrient()) == "MY" and str(right.getOrient()) == "R0"
                    and PAIR_CHANNEL_UM[0] <= gap <= PAIR_CHANNEL_UM[1])
            pairs += good
            if not good:
                print(f"  pair {left.getName()} {left.getOrient()} and {right.getName()} {right.getOrient()}, "
                      f"channel {gap:.2f} um")
        if len(row) % 2:
            print(f"  unpaired tag macro {row[-1].getName()}")
    verdict(pairs == 8, f"8 facing tag pairs, MY left and R0 right, channel {PAIR_CHANNEL_UM[0]:g} to "
            f"{PAIR_CHANNEL_UM[1]:g} um ({pairs} found)")


def check_slice_partitions(block):
    die_x0, die_y0, die_x1, die_y1 = box_um(block, block.getDieArea())
    width, height = die_x1 - die_x0, die_y1 - die_y0
    target, tolerance = SLICE_ASPECT
    verdict(abs(width / height - target) <= tolerance,
            f"outline {width:.1f} x {height:.1f} um, aspect {width / height:.3f} against {target} +- {tolerance}")

    banks = [macro for macro in macros_of(block) if macro.getMaster().getName() == "sf_bank"]
    verdict(len(banks) == 4, f"4 bank partitions ({len(banks)} found)")
    banks.sort(key=lambda macro: -macro.getBBox().yMax())
    for place, bank in enumerate(banks):
        numbers = re.findall(r"\d+", bank.getName())
        number = int(numbers[-1]) if numbers else place
        wanted = "MX" if number % 2 else "R0"
        verdict(number == place and str(bank.getOrient()) == wanted,
                f"bank {number} ({bank.getName()}) is number {place} from the north, {bank.getOrient()} "
                f"against {wanted}")
    for upper, lower in zip(banks, banks[1:]):
        gap = microns(block, upper.getBBox().yMin() - lower.getBBox().yMax())
        verdict(0 < gap <= BANK_CHANNEL_UM,
                f"channel {gap:.2f} um between {upper.getName()} and {lower.getName()}, at most {BANK_CHANNEL_UM:g}")
    columns = {bank.getBBox().xMin() for bank in banks}
    verdict(len(columns) == 1, "banks stacked in one column")

    predictors = [macro for macro in macros_of(block) if macro.getMaster().getName() == "sf_pred"]
    verdict(len(predictors) == 1, f"one predictor partition ({len(predictors)} found)")
    if predictors and banks:
        band = microns(block, min(columns) - predictors[0].getBBox().xMax())
        verdict(band >= BUS_BAND_UM - 0.1,
                f"bus band of {band:.2f} um between the predictor and the bank pins, at least {BUS_BAND_UM:g}")


PASS_THROUGH = ("BUF", "INV", "HB", "DLL", "DHL")


def next_link(net):
    """The next scan flop, partition or scan output behind a net, through buffers, inverters and latches."""
    frontier = [net]
    seen = set()
    for depth in range(8):
        following = []
        for current in frontier:
            if current is None or current.getName() in seen:
                continue
            seen.add(current.getName())
            if any(term.getName().startswith("scan_out") for term in current.getBTerms()):
                return "end", None, None
            for pin in current.getITerms():
                if not pin.isInputSignal():
                    continue
                inst = pin.getInst()
                name = pin.getMTerm().getName()
                outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
                if inst.getMaster().isBlock() and name.startswith("scan_in"):
                    index = name[len("scan_in"):]
                    outputs = [term for term in outputs if term.getMTerm().getName() == "scan_out" + index]
                    return "partition", inst, outputs[0].getNet() if len(outputs) == 1 else None
                if name == "SI":
                    return "flop", inst, outputs[0].getNet() if len(outputs) == 1 else None
                if inst.getMaster().getName().startswith(PASS_THROUGH) and len(outputs) == 1:
                    following.append(outputs[0].getNet())
        frontier = following
    return "lost", None, None


def count_chains(block):
    """Trace each scan input port to a scan output port."""
    starts = [term for term in block.getBTerms() if term.getName().startswith("scan_in")]
    starts.sort(key=lambda term: [int(number) for number in re.findall(r"\d+", term.getName())])
    own_chains = 0
    through_partitions = 0
    on_chain = set()
    for start in starts:
        net = start.getNet()
        flops = 0
        crossed = False
        kind = "lost"
        for step in range(200000):
            kind, inst, net = next_link(net)
            if kind == "flop":
                if inst.getName() in on_chain:
                    kind = "loop"
                    break
                flops += 1
                on_chain.add(inst.getName())
            elif kind == "partition":
                crossed = True
            else:
                break
        if kind == "end" and crossed:
            through_partitions += 1
        elif kind == "end" and flops:
            own_chains += 1
            print(f"  chain from {start.getName()}: {flops} flops")
        else:
            print(f"  {start.getName()} reaches no scan output ({flops} flops on the way, {kind})")
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    loose = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName().startswith("SDF") and inst.getName() not in on_chain]
    return own_chains, through_partitions, len(starts), plain, loose


def check_scan(args, block):
    own, crossing, ports, plain, loose = count_chains(block)
    verdict(own == args.scan_chains, f"{args.scan_chains} scan chains of this level's flops ({own} found)")
    if crossing or args.level == "sf_slice":
        verdict(own + crossing == ports, f"every one of {ports} scan inputs reaches a scan output "
                f"({own} own chains, {crossing} through partitions)")
    for name in plain[:5]:
        print(f"  not a scan flop: {name}")
    verdict(not plain, f"every flop a scan flop ({len(plain)} plain)")
    for name in loose[:5]:
        print(f"  on no chain: {name}")
    verdict(not loose, f"every scan flop on a chain ({len(loose)} off)")


def check_layers(args, block, pin_layers):
    verdict(args.flow_top_layer == args.top_layer,
            f"the flow routes up to {args.flow_top_layer or 'an unset layer'}, against {args.top_layer}")
    tech = block.getTech()
    top = tech.findLayer(args.top_layer)
    if top is None:
        verdict(False, f"no layer {args.top_layer} in the technology")
        return
    high = [name for name in pin_layers
            if tech.findLayer(name).getRoutingLevel() > top.getRoutingLevel()]
    verdict(not high, f"port pins on {', '.join(sorted(pin_layers)) or 'no layer'}, none above {args.top_layer}")
    used = set()
    with open(args.placed) as layout:
        in_nets = False
        for line in layout:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                used.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", line))
    high = [name for name in used
            if tech.findLayer(name) and tech.findLayer(name).getRoutingLevel() > top.getRoutingLevel()]
    if used:
        verdict(not high, f"signal wires on {', '.join(sorted(used))}, none above {args.top_layer}")
    else:
        print("no signal wires yet")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--floorplan", required=True, help="DEF of the core, before macro placement cuts its rows")
    parser.add_argument("--placed", required=True, help="DEF after placement, with chains stitched")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--utilization", default="", help="target in percent; empty where none")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percentage points either way")
    parser.add_argument("--pending", default="", help="pending list, whose rows may hold a missed target open")
    parser.add_argument("--scan-chains", type=int, required=True)
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--flow-top-layer", default="")
    parser.add_argument("--halo", required=True, help="macro halo in um, x and y")
    parser.add_argument("--outline", required=True, help="frozen die width and height in um")
    args = parser.parse_args(sys.argv[1:])

    print(f"checking the floorplan of {args.level} in {args.floorplan}")
    database, block = read_layout(args.lef, args.floorplan)
    check_outline(args, block)
    check_utilization(args, database, block)

    print(f"checking the placement of {args.level} in {args.placed}")
    database, block = read_layout(args.lef, args.placed)
    check_keepouts(args, block)
    pin_layers = check_pins(block)
    if args.level == "sf_bank":
        check_bank_macros(block)
    elif args.level == "sf_slice":
        check_slice_partitions(block)
    else:
        for macro in macros_of(block):
            print(f"{macro.getName()} {macro.getMaster().getName()} {macro.getOrient()}")
    check_scan(args, block)
    check_layers(args, block, pin_layers)

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {len(failures)} of the targets missed")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


main()
