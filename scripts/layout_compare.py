#!/usr/bin/env python3
"""Layout of a level against its release base."""

import argparse
import collections
import hashlib
import re
import sys
import time

# Statements outside any section
HEADER_KEYWORDS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY",
                   "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "NAMESCASESENSITIVE", "COMPONENTMASKSHIFT"}
SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "REGIONS",
            "GROUPS", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES", "SLOTS"}
REQUIRED = ["DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
            "VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"]
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
COMPONENT_KEYWORDS = {"EEQMASTER", "SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "MASKSHIFT", "HALO",
                      "ROUTEHALO", "WEIGHT", "REGION", "PROPERTY"}
PIN_KEYWORDS = {"NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "USE",
                "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA",
                "ANTENNAPINDIFFAREA", "ANTENNAMODEL", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR",
                "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR", "PORT", "LAYER", "POLYGON", "VIA",
                "COVER", "FIXED", "PLACED", "MASK", "SPACING", "DESIGNRULEWIDTH"}
NET_KEYWORDS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PROPERTY", "SHIELDNET", "XTALK", "FREQUENCY",
                "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "VOLTAGE"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
QUOTED = re.compile(r'"[^"]*"|\S+')


class LayoutError(Exception):
    pass


def statements(path):
    """Each statement as its first line number, section and tokens."""
    section = None
    tokens = []
    start = 0
    ended = False
    try:
        source = open(path, encoding="latin-1")
    except OSError as error:
        raise LayoutError(f"{path}: cannot be read ({error.strerror})")
    with source:
        for number, line in enumerate(source, 1):
            words = QUOTED.findall(line) if '"' in line else line.split()
            if not words:
                continue
            if "#" in line:
                for index, word in enumerate(words):
                    if word.startswith("#"):
                        del words[index:]
                        break
            while words:
                if ended:
                    raise LayoutError(f"{path} line {number}: text after END DESIGN")
                if not tokens:
                    start = number

                    # Section or design end, which takes no semicolon
                    if words[0] == "END":
                        if len(words) < 2:
                            raise LayoutError(f"{path} line {number}: END without a name")
                        if section is None and words[1] == "DESIGN":
                            ended = True
                        elif words[1] == section:
                            yield number, section, ["END", section]
                            section = None
                        else:
                            raise LayoutError(f"{path} line {number}: END {words[1]} inside {section or 'the design'}")
                        words = words[2:]
                        continue

                    # Property definitions open without a semicolon
                    if words[0] == "PROPERTYDEFINITIONS" and section is None:
                        yield number, None, ["PROPERTYDEFINITIONS"]
                        section = "PROPERTYDEFINITIONS"
                        words = words[1:]
                        continue
                try:
                    end = words.index(";")
                except ValueError:
                    tokens.extend(words)
                    break
                tokens.extend(words[:end])
                words = words[end + 1:]
                yield start, section, tokens
                if section is None and tokens and tokens[0] in SECTIONS:
                    section = tokens[0]
                tokens = []
    if tokens or section:
        raise LayoutError(f"{path}: ends inside {section or 'a statement'} at line {start}")
    if not ended:
        raise LayoutError(f"{path}: no END DESIGN, so the file is cut short")


def tidy(shape):
    return " ".join(" ".join(shape).split())


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def digest(items):
    return hashlib.blake2b("\n".join(items).encode(), digest_size=16).digest()


def groups(tokens, start, path, number, keywords):
    """Split '+ KEYWORD values' groups from tokens[start:]."""
    result = []
    current = None
    for token in tokens[start:]:
        if token == "+":
            current = []
            result.append(current)
        elif current is None:
            raise LayoutError(f"{path} statement at line {number}: unparsed, '{token}' where '+' belongs")
        else:
            current.append(token)
    for group in result:
        if not group or group[0] not in keywords:
            raise LayoutError(f"{path} statement at line {number}: unparsed, unknown keyword "
                              f"'{group[0] if group else ''}' in {' '.join(tokens[:2])}")
    return [" ".join(group) for group in result]


class Technology:
    """Layer order and types, and the layers of each via the LEF defines."""

    def __init__(self, path):
        self.order = {}
        self.cut = set()
        self.vias = {}
        block = kind = None
        try:
            lef = open(path)
        except OSError as error:
            raise LayoutError(f"{path}: cannot be read ({error.strerror})")
        with lef:
            for line in lef:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if block is not None:
                    if words[0] == "END" and words[1:2] == [block]:
                        block = None
                    elif kind == "VIA" and words[0] == "LAYER":
                        self.vias[block].add(words[1])
                    elif kind == "LAYER" and words[0] == "TYPE" and words[1] in ("CUT", "ROUTING"):
                        self.order[block] = len(self.order)
                        if words[1] == "CUT":
                            self.cut.add(block)
                elif words[0] in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                    block, kind = words[0], words[0]
                elif words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) >= 2:
                    block, kind = words[1], words[0]
                    if kind == "VIA":
                        self.vias[block] = set()
        if not self.order or not self.vias:
            raise LayoutError(f"{path}: no routing layers or vias")

    def sort(self, layers):
        return sorted(layers, key=lambda name: (self.order.get(name, len(self.order)), name))


class Layout:
    """One DEF, read as a stream.

    Nets are kept as digests to hold memory down, so the base is read a
    second time for the routing of the nets that differ.
    """

    def __init__(self, path, technology, keep=None, nets_only=None):
        self.path = path
        self.technology = technology
        self.keep = keep
        self.header = collections.defaultdict(list)
        self.declared = {}
        self.read = collections.Counter()
        self.vias = {}
        self.via_layers = {}
        self.metals = {}
        self.sections = collections.defaultdict(collections.Counter)
        self.components = {}
        self.pins = {}
        self.special = {}
        self.nets = {}
        self.details = {}
        self.errors = []
        self.nets_only = nets_only
        self.parse()

    def error(self, number, text):
        return LayoutError(f"{self.path} statement at line {number}: {text}")

    def parse(self):
        started = time.time()
        wanted = self.nets_only
        for number, section, tokens in statements(self.path):
            try:
                self.statement(number, section, tokens, wanted, started)
            except (IndexError, ValueError) as error:
                raise self.error(number, f"unparsed statement {' '.join(tokens[:3])} ({error})")
        if wanted is None:
            missing = [name for name in REQUIRED if name not in self.header and name not in self.declared]
            if missing:
                raise LayoutError(f"{self.path}: no {', '.join(missing)}")

    def statement(self, number, section, tokens, wanted, started):
        if wanted is not None:
            if section == "NETS" and tokens[0] == "-" and len(tokens) > 1 and tokens[1] in wanted:
                self.net(tokens, number, special=False)
            elif section == "VIAS" and tokens[0] == "-":
                self.via(tokens, number)
            return
        if section is None:
            if tokens[0] in SECTIONS:
                if tokens != ["PROPERTYDEFINITIONS"] and (len(tokens) != 2 or not tokens[1].isdigit()):
                    raise self.error(number, f"unparsed section start {' '.join(tokens)}")
                if tokens[0] in self.declared:
                    raise self.error(number, f"second {tokens[0]} section")
                self.declared[tokens[0]] = int(tokens[1]) if len(tokens) == 2 else None
            elif tokens[0] in HEADER_KEYWORDS:
                self.header[tokens[0]].append(" ".join(tokens))
            else:
                raise self.error(number, f"unparsed statement {' '.join(tokens[:4])}")
            return
        if tokens[0] == "END":
            held = self.read[section]
            if self.declared[section] not in (None, held):
                raise LayoutError(f"{self.path}: {section} declares {self.declared[section]} items and holds {held}")
            print(f"  {section}: {held} ({time.time() - started:.1f} s)", flush=True)
            return
        if tokens[0] != "-" and section != "PROPERTYDEFINITIONS":
            raise self.error(number, f"unparsed statement in {section}: {' '.join(tokens[:4])}")
        self.read[section] += 1
        if section == "COMPONENTS":
            self.component(tokens, number)
        elif section == "PINS":
            self.pin(tokens, number)
        elif section == "NETS":
            self.net(tokens, number, special=False)
        elif section == "SPECIALNETS":
            self.net(tokens, number, special=True)
        elif section == "VIAS":
            self.via(tokens, number)
        else:
            self.sections[section][" ".join(tokens)] += 1

    # Via definitions and their layers
    def via(self, tokens, number):
        name = tokens[1]
        self.vias[name] = " ".join(tokens[2:])
        layers = set()
        for index, token in enumerate(tokens):
            if token == "LAYERS":
                layers.update(tokens[index + 1:index + 4])
            elif token in ("RECT", "POLYGON") and tokens[index - 1] == "+":
                layers.add(tokens[index + 1])
        if not layers:
            raise self.error(number, f"via {name} names no layers")
        self.via_layers[name] = layers

    def layers_of_via(self, name):
        layers = self.via_layers.get(name)
        if layers is None:
            layers = self.technology.vias.get(name)
        return layers

    def via_metals(self, name):
        """Lower and upper metal of a via, or None where it is unknown."""
        if name not in self.metals:
            layers = self.layers_of_via(name)
            metals = None
            if layers is not None:
                metals = self.technology.sort(layers - self.technology.cut)
                metals = (metals[0], metals[-1]) if metals else ("", "")
            self.metals[name] = metals
        return self.metals[name]

    # Components by name
    def component(self, tokens, number):
        if len(tokens) < 3:
            raise self.error(number, f"unparsed component {' '.join(tokens)}")
        name, master = tokens[1], tokens[2]
        status, location, orientation, others = "UNPLACED", "", "", []
        for group in groups(tokens, 3, self.path, number, COMPONENT_KEYWORDS):
            words = group.split()
            if words[0] in ("PLACED", "FIXED", "COVER"):
                if len(words) != 6 or words[1] != "(" or words[4] != ")" or words[5] not in ORIENTATIONS:
                    raise self.error(number, f"unparsed placement of {name}: {group}")
                status, location, orientation = words[0], f"{words[2]} {words[3]}", words[5]
            elif words[0] == "UNPLACED":
                status = "UNPLACED"
            else:
                others.append(group)
        if name in self.components:
            raise self.error(number, f"component {name} given twice")
        self.components[name] = (master, status, location, orientation, " + ".join(others))

    def pin(self, tokens, number):
        name = tokens[1]
        if name in self.pins:
            raise self.error(number, f"pin {name} given twice")
        self.pins[name] = groups(tokens, 2, self.path, number, PIN_KEYWORDS)

    # Net connections, attributes and shapes
    def net(self, tokens, number, special):
        name = tokens[1]
        length = len(tokens)
        index = 2
        connections = []
        while index < length and tokens[index] in ("(", "MUSTJOIN"):
            prefix = ""
            if tokens[index] == "MUSTJOIN":
                prefix = "MUSTJOIN "
                index += 1
            try:
                close = tokens.index(")", index)
            except ValueError:
                raise self.error(number, f"unparsed connection in net {name}")
            connections.append(prefix + " ".join(tokens[index + 1:close]))
            index = close + 1
        attributes = []
        shapes = []
        while index < length:
            if tokens[index] != "+" or index + 1 >= length:
                raise self.error(number, f"unparsed net {name} at '{tokens[index]}'")
            keyword = tokens[index + 1]
            if keyword in WIRING:
                index = self.wiring(tokens, index + 2, special, keyword, shapes, name, number)
            elif keyword == "SHIELD":
                index = self.wiring(tokens, index + 3, special, f"SHIELD {tokens[index + 2]}", shapes, name, number)
            elif special and keyword in ("RECT", "POLYGON", "VIA"):
                end = self.next_group(tokens, index + 2)
                words = tokens[index + 1:end]
                if keyword == "VIA":
                    if self.layers_of_via(words[1]) is None:
                        raise self.error(number, f"net {name} uses via {words[1]}, "
                                          "which neither VIAS nor the technology LEF defines")
                    shapes.append(("via", words[1], " ".join(words)))
                else:
                    shapes.append(("rect", words[1], " ".join(words)))
                index = end
            elif keyword in NET_KEYWORDS or (special and keyword == "MASK"):
                end = self.next_group(tokens, index + 2)
                attributes.append(" ".join(tokens[index + 1:end]))
                index = end
            else:
                raise self.error(number, f"unparsed net {name}, keyword '{keyword}'")
        connections.sort()
        attributes.sort()
        shapes.sort()
        if special:
            if name in self.special:
                raise self.error(number, f"special net {name} given twice")
            self.special[name] = (connections, attributes, collections.Counter(shapes))
            return
        if self.nets_only is not None:
            self.details[name] = (connections, attributes, shapes)
            return
        for connection in connections:
            words = connection.split()
            owner = words[1] if words[0] == "MUSTJOIN" else words[0]
            if owner == "PIN":
                if words[-1] not in self.pins:
                    self.errors.append(f"net {name} connects to pin {words[-1]}, which PINS lacks")
            elif owner != "*" and owner not in self.components:
                self.errors.append(f"net {name} connects to {owner}, which COMPONENTS lacks")
        if name in self.nets:
            raise self.error(number, f"net {name} given twice")
        key = (digest(connections), digest(attributes), digest(" ".join(shape) for shape in shapes))
        self.nets[name] = key
        if self.keep is not None and self.keep.get(name) != key:
            self.details[name] = (connections, attributes, shapes)

    @staticmethod
    def next_group(tokens, index):
        while index < len(tokens) and tokens[index] != "+":
            index += 1
        return index

    def wiring(self, tokens, index, special, status, shapes, name, number):
        """Shapes of one wiring statement, up to the next '+' group."""
        length = len(tokens)
        routing = self.technology.order
        while True:
            if index >= length or tokens[index] not in routing:
                found = tokens[index] if index < length else "the end"
                raise self.error(number, f"net {name}, layer expected at '{found}'")
            layer = tokens[index]
            index += 1
            width = ""
            options = [status]
            if special:
                width = tokens[index]
                index += 1
            while index < length:
                token = tokens[index]
                if token == "TAPER":
                    options.append(token)
                    index += 1
                elif token in ("TAPERRULE", "STYLE"):
                    options.append(f"{token} {tokens[index + 1]}")
                    index += 2
                elif special and token == "+" and index + 1 < length and tokens[index + 1] in ("SHAPE", "STYLE"):
                    options.append(f"{tokens[index + 1]} {tokens[index + 2]}")
                    index += 3
                else:
                    break
            option = " ".join(options)

            # Read points, vias, patches and jumps
            last = None
            drawn = False
            mask = ""
            while index < length:
                token = tokens[index]
                if token == "(":
                    close = index + 3 if tokens[index + 3] == ")" else index + 4
                    if close >= length or tokens[close] != ")":
                        raise self.error(number, f"net {name}, unparsed point")
                    x, y = tokens[index + 1], tokens[index + 2]
                    extension = tokens[index + 3] if close == index + 4 else ""
                    if last is None and "*" in (x, y):
                        raise self.error(number, f"net {name}, '*' in a first point")
                    point = (last[0] if x == "*" else x, last[1] if y == "*" else y, extension)
                    if last is not None:
                        first, second = (last, point) if last <= point else (point, last)
                        shapes.append(("wire", layer, f"{option} {width} ( {first[0]} {first[1]} {first[2]} ) "
                                                      f"( {second[0]} {second[1]} {second[2]} ) {mask}"))
                        drawn = True
                        mask = ""
                    last = point
                    index = close + 1
                elif token == "MASK":
                    mask = f"MASK {tokens[index + 1]}"
                    index += 2
                elif token == "RECT":
                    if tokens[index + 1] != "(" or tokens[index + 6] != ")" or last is None:
                        raise self.error(number, f"net {name}, unparsed RECT")
                    x, y = int(last[0]), int(last[1])
                    corners = [int(value) for value in tokens[index + 2:index + 6]]
                    box = (x + corners[0], y + corners[1], x + corners[2], y + corners[3])
                    shapes.append(("rect", layer, f"{option} RECT ( {box[0]} {box[1]} {box[2]} {box[3]} ) {mask}"))
                    drawn = True
                    mask = ""
                    index += 7
                elif token == "VIRTUAL":
                    if tokens[index + 1] != "(" or tokens[index + 4] != ")" or last is None:
                        raise self.error(number, f"net {name}, unparsed VIRTUAL")
                    target = (tokens[index + 2], tokens[index + 3])
                    target = (last[0] if target[0] == "*" else target[0], last[1] if target[1] == "*" else target[1], "")
                    shapes.append(("virtual", "", f"{option} ( {last[0]} {last[1]} ) VIRTUAL ( {target[0]} {target[1]} )"))
                    last = target
                    index += 5
                elif token in ("NEW", "+"):
                    break
                else:
                    metals = self.via_metals(token)
                    if metals is None:
                        raise self.error(number, f"net {name}, '{token}' is no via "
                                          "of VIAS or the technology LEF, nor a routing keyword")
                    if last is None:
                        raise self.error(number, f"net {name}, via {token} without a point")
                    index += 1
                    orientation = ""
                    if index < length and tokens[index] in ORIENTATIONS:
                        orientation = tokens[index]
                        index += 1
                    if index < length and tokens[index] == "DO":
                        orientation += " " + " ".join(tokens[index:index + 7])
                        index += 7
                    shapes.append(("via", token, f"{option} ( {last[0]} {last[1]} ) {orientation} {mask}"))
                    drawn = True
                    mask = ""

                    # Follow the via to its other metal
                    if layer == metals[0]:
                        layer = metals[1]
                    elif layer == metals[1]:
                        layer = metals[0]
            if not drawn and last is not None:
                shapes.append(("wire", layer, f"{option} {width} ( {last[0]} {last[1]} {last[2]} ) {mask}"))
            if index < length and tokens[index] == "NEW":
                index += 1
                continue
            return index


def shape_layers(layout, shapes):
    layers = set()
    for kind, name, _ in shapes:
        if kind == "via":
            layers |= layout.layers_of_via(name)
        elif kind != "virtual":
            layers.add(name)
    return layers


def multiset_difference(first, second):
    """Items of first that second lacks, counted."""
    return list((collections.Counter(first) - collections.Counter(second)).elements())


class Comparison:

    def __init__(self, base, final, limit):
        self.base = base
        self.final = final
        self.limit = limit
        self.lines = []
        self.failures = []

    def say(self, text):
        print(text, flush=True)
        self.lines.append(text)

    def verdict(self, items, text):
        """PASS or FAIL on a list of differences, naming the first few."""
        passed = not items
        self.say(f"{'PASS' if passed else 'FAIL'}: {text}" + ("" if passed else f", {count(len(items), 'difference')}"))
        for item in items[:self.limit]:
            self.say(f"  {item}")
        if len(items) > self.limit:
            self.say(f"  ... and {len(items) - self.limit} more")
        if not passed:
            self.failures.append(text)

    # Compare header and small sections
    def header(self):
        base, final = self.base, self.final
        for keyword in sorted(set(base.header) | set(final.header)):
            old, new = base.header.get(keyword, []), final.header.get(keyword, [])
            items = [f"only in base: {text}" for text in multiset_difference(old, new)]
            items += [f"only in final: {text}" for text in multiset_difference(new, old)]
            label = {"ROW": "ROWS"}.get(keyword, keyword)
            self.verdict(items, f"{label} equal ({count(len(old), 'statement')})")
        for section in sorted((set(base.declared) | set(final.declared)) - {"COMPONENTS", "PINS", "SPECIALNETS", "NETS"}):
            if section not in base.declared or section not in final.declared:
                self.verdict([f"{section} only in {'base' if section in base.declared else 'final'}"], f"{section} equal")
                continue
            if section == "VIAS":
                items = [f"removed via {name}" for name in sorted(set(base.vias) - set(final.vias))]
                items += [f"added via {name}" for name in sorted(set(final.vias) - set(base.vias))]
                items += [f"changed via {name}" for name in sorted(set(base.vias) & set(final.vias))
                          if base.vias[name] != final.vias[name]]
                self.verdict(items, f"VIAS equal ({len(base.vias)} vias)")
                continue
            old, new = base.sections[section], final.sections[section]
            items = [f"only in base: {text[:120]}" for text in (old - new).elements()]
            items += [f"only in final: {text[:120]}" for text in (new - old).elements()]
            self.verdict(items, f"{section} equal ({count(sum(old.values()), 'statement')})")

    def components(self):
        base, final = self.base.components, self.final.components
        removed = set(base) - set(final)
        added = set(final) - set(base)

        # Pair removed and added names at one place
        places = collections.defaultdict(list)
        for name in removed:
            master, status, location, orientation, _ = base[name]
            places[(master, location, orientation)].append(name)
        renamed = []
        for name in sorted(added):
            master, status, location, orientation, _ = final[name]
            candidates = places.get((master, location, orientation))
            if candidates:
                old = sorted(candidates).pop(0)
                candidates.remove(old)
                renamed.append(f"renamed {old} -> {name} ({master} at {location} {orientation})")
                removed.discard(old)
                added.discard(name)
        items = renamed
        items += [f"removed {name} ({base[name][0]} at {base[name][2]} {base[name][3]})" for name in sorted(removed)]
        items += [f"added {name} ({final[name][0]} at {final[name][2]} {final[name][3]})" for name in sorted(added)]
        for name in sorted(set(base) & set(final)):
            old, new = base[name], final[name]
            if old == new:
                continue
            if old[0] != new[0]:
                items.append(f"resized {name}: {old[0]} -> {new[0]}")
            if old[2] != new[2]:
                items.append(f"moved {name} ({new[0]}): ({old[2]}) -> ({new[2]})")
            if old[3] != new[3]:
                items.append(f"reoriented {name} ({new[0]}): {old[3]} -> {new[3]}")
            if old[1] != new[1]:
                items.append(f"placement status of {name}: {old[1]} -> {new[1]}")
            if old[4] != new[4]:
                items.append(f"attributes of {name}: '{old[4]}' -> '{new[4]}'")
        self.verdict(items, f"COMPONENTS equal ({len(base)} in base, {len(final)} in final)")

    def pins(self):
        base, final = self.base.pins, self.final.pins
        items = [f"removed pin {name}" for name in sorted(set(base) - set(final))]
        items += [f"added pin {name}" for name in sorted(set(final) - set(base))]
        for name in sorted(set(base) & set(final)):
            if base[name] != final[name]:
                old = multiset_difference(base[name], final[name])
                new = multiset_difference(final[name], base[name])
                if old or new:
                    items.append(f"pin {name}: {' + '.join(old) or 'nothing'} -> {' + '.join(new) or 'nothing'}")
                else:
                    items.append(f"pin {name}: the same items in another order")
        self.verdict(items, f"PINS equal ({len(base)} pins)")

    def special_nets(self):
        base, final = self.base.special, self.final.special
        items = [f"removed special net {name}" for name in sorted(set(base) - set(final))]
        items += [f"added special net {name}" for name in sorted(set(final) - set(base))]
        shapes = 0
        for name in sorted(set(base) & set(final)):
            old, new = base[name], final[name]
            shapes += sum(old[2].values())
            if old[0] != new[0]:
                items.append(f"special net {name}: connections differ")
            if old[1] != new[1]:
                items.append(f"special net {name}: attributes differ")
            only_base = sum((old[2] - new[2]).values())
            only_final = sum((new[2] - old[2]).values())
            if only_base or only_final:
                samples = [f"\n    base:  {tidy(shape)}" for shape in list((old[2] - new[2]).elements())[:3]]
                samples += [f"\n    final: {tidy(shape)}" for shape in list((new[2] - old[2]).elements())[:3]]
                items.append(f"special net {name}: {count(only_base + only_final, 'shape')} differ "
                             f"({only_base} only in base, {only_final} only in final)" + "".join(samples))
        self.verdict(items, f"SPECIALNETS equal ({len(base)} nets, {shapes} shapes in base)")

    def nets(self, changed_base):
        """Changed, added and removed nets with the layers where they differ."""
        base, final = self.base, self.final
        items = []
        for name in sorted(set(base.nets) | set(final.nets)):
            if base.nets.get(name) == final.nets.get(name):
                continue
            old = changed_base.get(name, ([], [], []))
            new = final.details.get(name, ([], [], []))
            what = []
            if name not in final.nets:
                what.append("removed")
            elif name not in base.nets:
                what.append("added")
            elif old[0] != new[0]:
                lost = multiset_difference(old[0], new[0])
                gained = multiset_difference(new[0], old[0])
                what.append("connections" + "".join(f" -({text})" for text in lost[:5])
                            + "".join(f" +({text})" for text in gained[:5])
                            + (" ..." if len(lost) > 5 or len(gained) > 5 else ""))
            if name in final.nets and name in base.nets and old[1] != new[1]:
                what.append(f"attributes {' + '.join(old[1])} -> {' + '.join(new[1])}")
            lost = multiset_difference(old[2], new[2])
            gained = multiset_difference(new[2], old[2])
            if lost or gained:
                what.append(f"routing: {count(len(lost), 'shape')} removed, {len(gained)} added")
            items.append({"name": name, "change": "; ".join(what), "lost": lost, "gained": gained,
                          "base": shape_layers(base, lost), "final": shape_layers(final, gained)})
        masks = set()
        for item in items:
            masks |= item["base"] | item["final"]
        return items, masks


def read_layout(label, path, technology, **options):
    print(f"reading {label} {path}", flush=True)
    started = time.time()
    layout = Layout(path, technology, **options)
    if options.get("nets_only") is None:
        print(f"  {label}: {len(layout.components)} components, {len(layout.pins)} pins, "
              f"{len(layout.nets)} nets in {time.time() - started:.1f} s", flush=True)
    return layout


def write_report(path, paths, comparison, level, items, masks, technology, verdict, limit):
    order = technology.sort if technology else sorted
    cut = technology.cut if technology else set()
    with open(path, "w") as report:
        report.write(f"Layout compare of {level}\n")
        report.write(f"base  {paths[0]}\nfinal {paths[1]}\n\n")
        for line in comparison.lines:
            report.write(line + "\n")
        report.write(f"\nChanged nets: {len(items)}\n")
        if items:
            width = max(len(item["name"]) for item in items)
            report.write(f"{'net':{width}}  {'base layers':16}  {'final layers':16}  change\n")
            for item in items:
                report.write(f"{item['name']:{width}}  {' '.join(order(item['base'])) or '-':16}  "
                             f"{' '.join(order(item['final'])) or '-':16}  {item['change']}\n")

            # List differing shapes by net
            for item in items:
                if item["lost"] or item["gained"]:
                    report.write(f"\nShapes of {item['name']} that differ (- base only, + final only)\n")
                    shown = [f"  - {tidy(shape)}" for shape in item["lost"]]
                    shown += [f"  + {tidy(shape)}" for shape in item["gained"]]
                    for line in shown[:limit]:
                        report.write(line + "\n")
                    if len(shown) > limit:
                        report.write(f"  ... and {len(shown) - limit} more\n")
        metals = [layer for layer in order(masks) if layer not in cut]
        cuts = [layer for layer in order(masks) if layer in cut]
        report.write(f"\nMask list: {' '.join(order(masks)) or '(empty)'}\n")
        report.write(f"  metal: {' '.join(metals) or '-'}\n")
        report.write(f"  via:   {' '.join(cuts) or '-'}\n")
        report.write(f"\n{verdict}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="release base DEF")
    parser.add_argument("final", help="final DEF of the change")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for via layers")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--level", default="", help="level name for the report")
    parser.add_argument("--limit", type=int, default=20, help="differences named per check")
    args = parser.parse_args()
    started = time.time()
    comparison = Comparison(None, None, args.limit)
    items, masks = [], set()
    technology = None
    try:
        technology = Technology(args.tech_lef)
        print(f"technology: {len(technology.order)} layers, {len(technology.vias)} vias from {args.tech_lef}")
        base = read_layout("base", args.base, technology)
        final = read_layout("final", args.final, technology, keep=base.nets)
        comparison = Comparison(base, final, args.limit)
        comparison.verdict(base.errors, "nets of base connect only to its components and pins")
        comparison.verdict(final.errors, "nets of final connect only to its components and pins")

        print("comparing", flush=True)
        comparison.header()
        comparison.components()
        comparison.pins()
        comparison.special_nets()

        # Read base routing of changed nets
        differing = {name for name in base.nets if base.nets[name] != final.nets.get(name)}
        changed_base = {}
        if differing:
            changed_base = read_layout("base nets", args.base, technology, nets_only=differing).details
            print(f"  {len(changed_base)} of {len(differing)} nets read again", flush=True)
        items, masks = comparison.nets(changed_base)
        comparison.say(f"NETS: {len(items)} of {len(base.nets)} in base differ, "
                       f"{sum(1 for item in items if item['change'].startswith('added'))} added, "
                       f"{sum(1 for item in items if item['change'].startswith('removed'))} removed")
        for item in items[:args.limit]:
            comparison.say(f"  {item['name']}: {item['change']}; layers base {' '.join(technology.sort(item['base'])) or '-'}, "
                           f"final {' '.join(technology.sort(item['final'])) or '-'}")
        if len(items) > args.limit:
            comparison.say(f"  ... and {len(items) - args.limit} more in the report")
        comparison.say(f"mask list: {' '.join(technology.sort(masks)) or '(empty)'}")
    except LayoutError as error:
        comparison.say(f"FAIL: {error}")
        comparison.failures.append(str(error))
    except (IndexError, ValueError) as error:
        comparison.say(f"FAIL: unparsed statement ({error})")
        comparison.failures.append(str(error))
    verdict = "LAYOUT COMPARE FAILED" if comparison.failures else "LAYOUT COMPARE PASSED"
    print(f"compared in {time.time() - started:.1f} s")
    if args.report:
        write_report(args.report, (args.base, args.final), comparison, args.level, items, masks, technology, verdict,
                     args.limit * 5)
        print(f"report in {args.report}")
    print(verdict)
    return 1 if comparison.failures else 0


if __name__ == "__main__":
    sys.exit(main())
