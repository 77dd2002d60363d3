#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as kdb

# front-end masks up to the V0 contact, drawn only inside cells, which a metal-only change must leave as they are
BASE_LAYERS = {1: "well", 2: "fin", 3: "P_SUB", 7: "Gate", 8: "Dummy", 10: "GCut", 11: "Active", 12: "Nselect",
               13: "Pselect", 16: "LIG", 17: "LISD", 18: "V0", 88: "SDT", 97: "SLVT", 98: "LVT", 99: "SRAMDRC",
               110: "SRAMVT"}
ROUTING_NAME = re.compile(r"^(M[1-9]|V[1-9])$")

DEF_SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SPECIALNETS", "NETS",
                "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "FILLS", "STYLES", "SCANCHAINS", "SLOTS"}
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
                  "TECHNOLOGY", "HISTORY", "COMPONENTMASKSHIFT"}
COMPONENT_OPTIONS = {"PLACED", "FIXED", "COVER", "UNPLACED", "SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "EEQMASTER",
                     "REGION", "PROPERTY", "MASKSHIFT"}
WIRING_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
SPECIAL_SHAPES = {"POLYGON", "RECT", "VIA"}
WIRING_OPTIONS = {"SHAPE", "STYLE", "MASK"}
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "NONDEFAULTRULE", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP",
               "FREQUENCY", "SHIELDNET", "VOLTAGE", "XTALK", "RANGE"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
TOKEN = re.compile(r'"[^"]*"|\S+')


class Net:
    __slots__ = ("name", "text", "connections", "attributes", "use")

    def __init__(self, name, text, connections, attributes, use):
        self.name = name
        self.text = text
        self.connections = connections
        self.attributes = attributes
        self.use = use


class Design:
    def __init__(self, path):
        self.path = path
        self.statements = defaultdict(list)
        self.sections = {}
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special = {}
        self.vias = {}


def tokens(text):
    return TOKEN.findall(text) if '"' in text else text.split()


def read_def(path):
    design = Design(path)
    section, body, statement, ended = None, [], [], False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if ended:
                raise ValueError(f"{path}:{number}: text after END DESIGN")
            if section:
                if words[:2] == ["END", section]:
                    design.sections[section] = body
                    section, body = None, []
                else:
                    body.append(line)
                continue
            if statement:
                statement.extend(words)
            elif words[0] in DEF_SECTIONS:
                section = words[0]
                continue
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
                continue
            elif words[0] in DEF_STATEMENTS:
                statement = list(words)
            else:
                raise ValueError(f"{path}:{number}: unread line {line.strip()[:80]!r}")
            if statement[-1] == ";":
                design.statements[statement[0]].append(" ".join(statement))
                statement = []
    if section or statement or not ended:
        raise ValueError(f"{path}: ends before END DESIGN")
    units = design.statements.get("UNITS")
    if not units or not design.statements.get("DIEAREA"):
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    for keyword in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
        if keyword not in design.sections:
            raise ValueError(f"{path}: no {keyword} section")
    return design


def section_statements(design, keyword):
    current = []
    for line in design.sections.get(keyword, []):
        stripped = line.strip()
        if not current and not stripped.startswith("- "):
            raise ValueError(f"{design.path}: {keyword} statement does not start with '-': {stripped[:80]!r}")
        current.append(stripped)
        if stripped.endswith(";"):
            text = " ".join(current)
            current = []
            yield text, tokens(text.replace(";", " ; "))
    if current:
        raise ValueError(f"{design.path}: unterminated {keyword} statement {current[0][:80]!r}")


def options(words, start, path, allowed):
    found = []
    index = start
    while index < len(words) and words[index] != ";":
        if words[index] != "+":
            raise ValueError(f"{path}: '+' expected at {' '.join(words[index:index + 6])!r} in {words[1]}")
        keyword = words[index + 1]
        if keyword not in allowed:
            raise ValueError(f"{path}: unread option {keyword} in {words[1]}")
        end = index + 2
        while end < len(words) and words[end] not in ("+", ";"):
            end += 1
        found.append((keyword, tuple(words[index + 2:end])))
        index = end
    return found


def parse_components(design):
    for text, words in section_statements(design, "COMPONENTS"):
        name, master = words[1], words[2]
        place = ("UNPLACED", None, None, None)
        other = []
        for keyword, values in options(words, 3, design.path, COMPONENT_OPTIONS):
            if keyword in ("PLACED", "FIXED", "COVER"):
                if len(values) != 5 or values[0] != "(" or values[3] != ")" or values[4] not in ORIENTATIONS:
                    raise ValueError(f"{design.path}: unread placement of {name}: {' '.join(values)}")
                place = (keyword, int(values[1]), int(values[2]), values[4])
            elif keyword == "UNPLACED":
                place = ("UNPLACED", None, None, None)
            else:
                other.append((keyword, values))
        if name in design.components:
            raise ValueError(f"{design.path}: component {name} twice")
        design.components[name] = (master, place, tuple(other))
    del design.sections["COMPONENTS"]


def parse_vias(design):
    for text, words in section_statements(design, "VIAS"):
        layers = set()
        for keyword, values in options(words, 2, design.path, {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING",
                                                                "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET", "PATTERN",
                                                                "RECT", "POLYGON"}):
            if keyword == "LAYERS":
                layers.update(values)
            elif keyword in ("RECT", "POLYGON"):
                layers.add(values[0])
        if not layers:
            raise ValueError(f"{design.path}: via {words[1]} has no layers")
        design.vias[words[1]] = (frozenset(layers), text)
    design.sections.pop("VIAS", None)


def parse_pins(design):
    for text, words in section_statements(design, "PINS"):
        design.pins[words[1]] = " ".join(words)
    del design.sections["PINS"]


def split_connections(words, path):
    connections = []
    index = 2
    while index < len(words) and words[index] not in ("+", ";"):
        word = words[index]
        if word == "MUSTJOIN":
            index += 1
            continue
        if word != "(":
            raise ValueError(f"{path}: unread connection {word!r} in net {words[1]}")
        close = words.index(")", index)
        inside = words[index + 1:close]
        if len(inside) < 2 or (len(inside) > 2 and inside[2:] != ["+", "SYNTHESIZED"]):
            raise ValueError(f"{path}: unread connection ( {' '.join(inside)} ) in net {words[1]}")
        connections.append((inside[0], inside[1]))
        index = close + 1
    return connections, index


def parse_net(words, path):
    name = words[1]
    connections, index = split_connections(words, path)
    wiring, attributes, use = [], [], "SIGNAL"
    current = None
    while index < len(words) and words[index] != ";":
        if words[index] != "+":
            if current is None:
                raise ValueError(f"{path}: unread {words[index]!r} in net {name}")
            current.append(words[index])
            index += 1
            continue
        option = words[index + 1]
        if option in WIRING_STATUS or option in SPECIAL_SHAPES:
            current = [option]
            wiring.append(current)
            index += 2
        elif option in WIRING_OPTIONS and current is not None:
            current.extend(("+", option))
            index += 2
        elif option in NET_OPTIONS:
            current = None
            end = index + 2
            while end < len(words) and words[end] not in ("+", ";"):
                end += 1
            values = tuple(words[index + 2:end])
            if option == "USE":
                use = values[0]
            attributes.append((option, values))
            index = end
        else:
            raise ValueError(f"{path}: unread option {option} in net {name}")
    return connections, wiring, tuple(attributes), use


def parse_nets(design, keyword, store, vocabulary):
    # the wiring is kept as text and read again only for nets whose text differs, to keep two routed DEFs in memory
    for text, words in section_statements(design, keyword):
        name = words[1]
        connections, wiring, attributes, use = parse_net(words, design.path)
        for block in wiring:
            for word in block:
                if word not in vocabulary and not word.lstrip("-").isdigit() and word not in design.vias:
                    raise ValueError(f"{design.path}: unread word {word!r} in net {name}")
        if name in store:
            raise ValueError(f"{design.path}: net {name} twice")
        store[name] = Net(name, text, frozenset(connections), attributes, use)
    del design.sections[keyword]


def wiring_segments(net, vias, layers, path):
    """Segments of a net's wiring, with '*' coordinates filled in and the collinear wires of a layer joined, each
    with the layers of its wires and the cut layers of its vias."""
    segments = []
    _, wiring, _, _ = parse_net(tokens(net.text.replace(";", " ; ")), path)
    for block in wiring:
        status = block[0]
        shape = status if status in SPECIAL_SHAPES else None
        if shape:
            status = "ROUTED"
        parts, part = [], []
        for word in block[1:]:
            if word == "NEW":
                parts.append(part)
                part = []
            else:
                part.append(word)
        parts.append(part)
        for part in parts:
            segments.append(normal_segment(status, shape, part, net.name, vias, layers, path))
    return merge_wires(segments)


def merge_wires(segments):
    # the router can split one wire at other points after an edit, which changes no shape
    runs = defaultdict(list)
    kept = []
    for key, wires, cuts in segments:
        status, shape, items = key[0], key[1], key[2:]
        first = next((position for position, item in enumerate(items) if item[0] == "point"), None)
        track = items[first:] if first is not None else ()
        if shape or len(track) < 2 or any(item[0] != "point" or len(item) != 3 for item in track):
            kept.append((key, wires, cuts))
            continue
        head = (status,) + items[:first]
        for (_, x1, y1), (_, x2, y2) in zip(track, track[1:]):
            x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
            if y1 == y2:
                runs[(head, "x", y1)].append((min(x1, x2), max(x1, x2)))
            elif x1 == x2:
                runs[(head, "y", x1)].append((min(y1, y2), max(y1, y2)))
            else:
                raise ValueError(f"a diagonal wire in {key}")
    for (head, axis, fixed), spans in runs.items():
        merged = []
        for low, high in sorted(spans):
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        for low, high in merged:
            ends = ((low, fixed), (high, fixed)) if axis == "x" else ((fixed, low), (fixed, high))
            points = tuple(("point", str(x), str(y)) for x, y in ends)
            kept.append(((head[0], None) + head[1:] + points, frozenset({head[1][1]}), frozenset()))
    return kept


def normal_segment(status, shape, words, net, vias, layers, path):
    items, drawn, cuts = [], set(), set()
    layer = None
    if shape == "VIA":
        if not words or words[0] not in vias:
            raise ValueError(f"{path}: unknown via {words[:1]} in net {net}")
        cuts |= vias[words[0]]
        items.append(("via", words[0]))
    else:
        if not words or words[0] not in layers:
            raise ValueError(f"{path}: unknown layer {words[:1]} in net {net}")
        layer = words[0]
        items.append(("layer", layer))
    index = 1
    previous = None
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            index = close + 1
            if items[-1] == ("RECT",) and len(values) == 4:
                items[-1] = ("RECT",) + tuple(values)
                drawn.add(layer)
                continue
            if len(values) not in (2, 3):
                raise ValueError(f"{path}: unread point ( {' '.join(values)} ) in net {net}")
            x = values[0] if values[0] != "*" else previous and previous[0]
            y = values[1] if values[1] != "*" else previous and previous[1]
            if not x or not y:
                raise ValueError(f"{path}: '*' without a previous point in net {net}")
            previous = (x, y)
            items.append(("point", x, y) + tuple(values[2:]))
            continue
        if word in vias:
            cuts |= vias[word]
            items.append(("via", word))
        elif word in ("RECT", "VIRTUAL", "TAPER", "+"):
            items.append((word,))
        elif word in ("TAPERRULE", "STYLE", "MASK", "SHAPE", "DO", "BY"):
            items.append((word, words[index + 1]))
            index += 1
        elif word == "STEP":
            items.append((word, words[index + 1], words[index + 2]))
            index += 2
        elif word in ORIENTATIONS or NUMBER.match(word):
            items.append(("value", word))
        else:
            raise ValueError(f"{path}: unread word {word!r} in net {net}")
        index += 1
    points = [position for position, item in enumerate(items) if item[0] == "point"]
    if layer and (shape in ("POLYGON", "RECT") or len(points) >= 2):
        drawn.add(layer)
    # a plain wire reads the same from either end
    if len(points) >= 2 and points == list(range(points[0], len(items))):
        track = items[points[0]:]
        items = items[:points[0]] + min(track, track[::-1])
    return (status, shape) + tuple(items), frozenset(drawn), frozenset(cuts)


def read_lef(paths):
    """Routing and cut layers in stack order, and the layers of each fixed via."""
    order, cuts, vias = [], set(), {}
    for path in paths:
        with open(path) as source:
            lines = source.read().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if len(words) == 2 and words[0] == "LAYER":
                name = words[1]
                end = index + 1
                while end < len(lines) and lines[end].split()[:2] != ["END", name]:
                    end += 1
                body = " ".join(lines[index:end]).split()
                kind = body[body.index("TYPE") + 1] if "TYPE" in body else None
                if kind in ("ROUTING", "CUT") and name not in order:
                    order.append(name)
                if kind == "CUT":
                    cuts.add(name)
                index = end
            elif len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                end = index + 1
                layers = set()
                while end < len(lines) and lines[end].split()[:2] != ["END", name]:
                    inner = lines[end].split()
                    if len(inner) >= 2 and inner[0] == "LAYER":
                        layers.add(inner[1])
                    end += 1
                vias[name] = frozenset(layers)
                index = end
            elif len(words) >= 2 and words[0] in ("MACRO", "VIARULE", "NONDEFAULTRULE", "SITE"):
                end = index + 1
                while end < len(lines) and lines[end].split()[:2] != ["END", words[1]]:
                    end += 1
                index = end
            index += 1
    if not order:
        raise ValueError("the LEF files define no routing layer")
    return order, cuts, vias


def read_liberty(paths):
    """Kind of every cell (block, gate, register or logic), its pin directions, and a gate's clock and output."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)]
        if not starts:
            raise ValueError(f"{path}: no cell")
        for position, (start, name) in enumerate(starts):
            body = text[start:starts[position + 1][0] if position + 1 < len(starts) else len(text)]
            if re.search(r"\bmemory\s*\(", body):
                kind = "block"
            elif "clock_gating_integrated_cell" in body:
                kind = "gate"
            elif re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body):
                kind = "register"
            else:
                kind = "logic"
            pins, clock, gated = {}, None, None
            marks = list(re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", body))
            for number, mark in enumerate(marks):
                pin_body = body[mark.end():marks[number + 1].start() if number + 1 < len(marks) else len(body)]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                pins[mark.group(1)] = direction.group(1) if direction else "unknown"
                if re.search(r"clock_gate_clock_pin\s*:\s*true", pin_body):
                    clock = mark.group(1)
                if re.search(r"clock_gate_out_pin\s*:\s*true", pin_body):
                    gated = mark.group(1)
            if kind == "gate" and not (clock and gated):
                raise ValueError(f"{path}: clock gate {name} without a clock or output pin")
            cells[name] = (kind, pins, clock, gated)
    return cells


class Connectivity:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.net_of = {}
        self.pins_of = defaultdict(dict)
        self.port_nets = defaultdict(set)
        for net in design.nets.values():
            for instance, pin in net.connections:
                if instance == "PIN":
                    self.port_nets[net.name].add(pin)
                else:
                    self.net_of[(instance, pin)] = net.name
                    self.pins_of[instance][pin] = net.name

    def cell(self, instance):
        master = self.design.components[instance][0]
        if master not in self.cells:
            raise ValueError(f"{self.design.path}: no Liberty cell {master} (instance {instance})")
        return self.cells[master]

    def direction(self, instance, pin):
        kind, pins, _, _ = self.cell(instance)
        if kind == "block":
            return "input"
        if pin not in pins:
            raise ValueError(f"{self.design.path}: no pin {pin} on {self.design.components[instance][0]}")
        return pins[pin]

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.design.nets[net].connections
                if instance != "PIN" and self.direction(instance, pin) == "input"]

    def outputs(self, instance):
        _, pins, _, _ = self.cell(instance)
        return [self.net_of[(instance, pin)] for pin, direction in pins.items()
                if direction == "output" and (instance, pin) in self.net_of]

    def through(self, instance, pin):
        """Nets that a signal on the pin reaches through the cell, or none at a register or block."""
        kind, _, clock, gated = self.cell(instance)
        if kind == "logic":
            return self.outputs(instance)
        if kind == "gate" and pin == clock:
            return [self.net_of[(instance, gated)]] if (instance, gated) in self.net_of else []
        return []

    def clock_tree(self):
        marked = {name for name, net in self.design.nets.items() if net.use == "CLOCK"}
        tree = set(marked)
        pending = list(marked)
        while pending:
            net = pending.pop()
            for instance, pin in self.loads(net):
                for reached in self.through(instance, pin):
                    if reached not in tree:
                        tree.add(reached)
                        pending.append(reached)
        return marked, tree

    def paths_to_ports(self, start, ports, depth):
        """Nets on every path of at most depth cells from the start net to a port net of the given names."""
        found = set()

        def walk(net, path):
            if any(fnmatch.fnmatchcase(port, pattern) for port in self.port_nets.get(net, ()) for pattern in ports):
                found.update(path)
            if len(path) > depth:
                return
            for instance, pin in self.loads(net):
                for reached in self.through(instance, pin):
                    if reached not in path:
                        walk(reached, path + [reached])

        walk(start, [start])
        return found


def protected_classes(connectivity, arguments):
    design = connectivity.design
    marked, tree = connectivity.clock_tree()
    launch = sorted(name for name in design.components if fnmatch.fnmatchcase(name, arguments.launch))
    if not launch:
        raise ValueError(f"{design.path}: no instance matches {arguments.launch}")
    registers = set()
    for instance in launch:
        registers.update(net for pin, net in connectivity.pins_of[instance].items() if pin != "D")
    ports = set()
    for instance in launch:
        for net in connectivity.outputs(instance):
            ports |= connectivity.paths_to_ports(net, arguments.launch_port, arguments.depth)
    gates = [name for name in design.components if fnmatch.fnmatchcase(name, arguments.forward_gate)]
    if not gates:
        raise ValueError(f"{design.path}: no instance matches {arguments.forward_gate}")
    forward = set()
    for gate in gates:
        for net in connectivity.outputs(gate):
            forward |= connectivity.paths_to_ports(net, [arguments.forward_port], arguments.depth)
    extra = {name for name in design.nets for pattern in arguments.protect if fnmatch.fnmatchcase(name, pattern)}
    classes = {
        "clock nets (USE CLOCK)": marked,
        "clock tree nets": tree,
        "launch register nets": registers,
        "launch to port nets": ports,
        "clk_fwd branch nets": forward,
    }
    if arguments.protect:
        classes["named nets"] = extra
    return classes, len(launch), gates


def compare_components(start, final):
    changes = defaultdict(list)
    for name in sorted(set(start.components) | set(final.components)):
        before, after = start.components.get(name), final.components.get(name)
        if before is None:
            changes["added"].append(f"{name} {after[0]}")
        elif after is None:
            changes["removed"].append(f"{name} {before[0]}")
        else:
            if before[0] != after[0]:
                changes["resized"].append(f"{name} {before[0]} -> {after[0]}")
            if before[1][1:3] != after[1][1:3]:
                changes["moved"].append(f"{name} ({before[1][1]} {before[1][2]}) -> ({after[1][1]} {after[1][2]})")
            if before[1][3] != after[1][3]:
                changes["flipped"].append(f"{name} {before[1][3]} -> {after[1][3]}")
            if before[1][0] != after[1][0] or before[2] != after[2]:
                changes["attributes"].append(name)
    return changes


def compare_nets(start, final, store, vias, layers):
    result = {"added": [], "removed": [], "reconnected": [], "rerouted": {}, "attributes": []}
    before_nets, after_nets = getattr(start, store), getattr(final, store)
    for name in sorted(set(before_nets) | set(after_nets)):
        before, after = before_nets.get(name), after_nets.get(name)
        if before is not None and after is not None and before.text == after.text:
            continue
        old = wiring_segments(before, vias[0], layers, start.path) if before else []
        new = wiring_segments(after, vias[1], layers, final.path) if after else []
        if before is None:
            result["added"].append(name)
        elif after is None:
            result["removed"].append(name)
        else:
            if before.connections != after.connections:
                result["reconnected"].append(name)
            if before.attributes != after.attributes:
                result["attributes"].append(name)
        removed = Counter(segment for segment, _, _ in old) - Counter(segment for segment, _, _ in new)
        added = Counter(segment for segment, _, _ in new) - Counter(segment for segment, _, _ in old)
        if removed or added:
            wires, cuts = set(), set()
            for segment, segment_wires, segment_cuts in old + new:
                if segment in removed or segment in added:
                    wires |= segment_wires
                    cuts |= segment_cuts
            result["rerouted"][name] = (sorted(wires, key=layers.index), sorted(cuts, key=layers.index),
                                        sum(removed.values()), sum(added.values()))
    return result


def spare_use(start, final, pattern):
    def pins_of(design):
        table = defaultdict(dict)
        for net in design.nets.values():
            for instance, pin in net.connections:
                if fnmatch.fnmatchcase(instance, pattern):
                    table[instance][pin] = net.name
        return table

    before, after = pins_of(start), pins_of(final)
    spares = [name for name in start.components if fnmatch.fnmatchcase(name, pattern)]
    used = sorted(name for name in spares if before.get(name, {}) != after.get(name, {}))
    return spares, used


def read_layer_table(path):
    table = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        source = properties.findtext("source") or ""
        name = properties.findtext("name") or ""
        found = re.match(r"^(\d+)/(\d+)", source.strip())
        if found:
            words = name.split()
            # names read "19 / 0 M1 drawing"; the number pair repeats the source
            label = " ".join(words[3:]) if len(words) > 3 and words[1] == "/" else name.strip()
            table[(int(found.group(1)), int(found.group(2)))] = label
    if not table:
        raise ValueError(f"{path}: no layer in the layer table")
    for number, expected in BASE_LAYERS.items():
        names = {label.split()[0] for (layer, _), label in table.items() if layer == number and label}
        if expected not in names:
            raise ValueError(f"{path}: layer {number} is not {expected} in the layer table")
    routing = {layer: label.split()[0] for (layer, _), label in table.items()
               if label and ROUTING_NAME.match(label.split()[0])}
    if not routing:
        raise ValueError(f"{path}: no metal or via layer in the layer table")
    return table, routing


def load_gds(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def compare_gds(start_path, final_path, threads, tile):
    start, start_top = load_gds(start_path)
    final, final_top = load_gds(final_path)
    if abs(start.dbu - final.dbu) > 1e-12:
        raise ValueError(f"database units differ: {start.dbu} and {final.dbu}")

    def present(layout, top):
        found = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if not top.bbox(index).empty():
                found[(info.layer, info.datatype)] = index
        return found

    start_layers, final_layers = present(start, start_top), present(final, final_top)
    keys = sorted(set(start_layers) | set(final_layers))
    processor = kdb.TilingProcessor()
    processor.dbu = start.dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    outputs, script = {}, []
    for number, key in enumerate(keys):
        start_index = start_layers[key] if key in start_layers else start.layer(*key)
        final_index = final_layers[key] if key in final_layers else final.layer(*key)
        processor.input(f"a{number}", start, start_top.cell_index(), start_index)
        processor.input(f"b{number}", final, final_top.cell_index(), final_index)
        outputs[key] = kdb.Region()
        processor.output(f"x{number}", outputs[key])
        script.append(f"_output(x{number}, (a{number} ^ b{number}) & _tile)")
    processor.queue("; ".join(script))
    processor.execute("metal-fix xor")
    differences = {}
    for key, region in outputs.items():
        region.merge()
        if not region.is_empty():
            box = region.bbox()
            differences[key] = (region.area() * start.dbu ** 2, region.count(),
                                (box.left * start.dbu, box.bottom * start.dbu, box.right * start.dbu,
                                 box.top * start.dbu))

    # the XOR sees no text, so the top cell's labels are compared apart (those below it come with the library cells)
    def labels(layout, top, index):
        if index is None:
            return Counter()
        shapes = top.begin_shapes_rec(index)
        shapes.max_depth = 0
        return Counter((text.string, text.trans.disp.x, text.trans.disp.y) for text in kdb.Texts(shapes).each())

    texts = {}
    for key in keys:
        before = labels(start, start_top, start_layers.get(key))
        after = labels(final, final_top, final_layers.get(key))
        if before != after:
            texts[key] = sum(((before - after) + (after - before)).values())
    return keys, differences, texts, (start_top.name, final_top.name)


def layer_label(table, key):
    name = table.get(key)
    return f"{name} ({key[0]}/{key[1]})" if name else f"{key[0]}/{key[1]} (not in the layer table)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-def", required=True, help="routed DEF that the ECO starts from")
    parser.add_argument("--def", dest="final_def", required=True, help="routed DEF of the ECO")
    parser.add_argument("--start-gds", required=True)
    parser.add_argument("--gds", dest="final_gds", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF, for layers and fixed vias")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files, for pin directions")
    parser.add_argument("--layers", required=True, help="KLayout layer properties of the kit (.lyp)")
    parser.add_argument("--launch", default="u_out.launch_*", help="instances of the launch registers")
    parser.add_argument("--launch-port", action="append", default=None, help="ports behind the launch registers")
    parser.add_argument("--forward-gate", default="u_out.u_fwd_gate*", help="instance of the clk_fwd clock gate")
    parser.add_argument("--forward-port", default="clk_fwd")
    parser.add_argument("--protect", action="append", default=[], help="more protected nets, by name pattern")
    parser.add_argument("--depth", type=int, default=6, help="cells on a path from a register or gate to a port")
    parser.add_argument("--spare", default="spare_*", help="instances of the spare cells")
    parser.add_argument("--cells-max", type=int, help="spare cells that the ECO may use")
    parser.add_argument("--top-metal", help="highest metal layer that may change, such as M7")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="um side of the tiles of the GDS comparison")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    arguments.launch_port = arguments.launch_port or ["dac_*", "clk_fwd"]

    lines, failures = [], []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    def finish(verdict):
        say(verdict)
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + "\n")
        sys.exit(0 if verdict.startswith("PASS") else 1)

    began = time.time()
    try:
        if not 1 <= arguments.threads <= 4:
            raise ValueError(f"--threads {arguments.threads}: 1 to 4 threads")
        if arguments.top_metal and not re.fullmatch(r"M\d", arguments.top_metal):
            raise ValueError(f"--top-metal {arguments.top_metal}: a metal layer such as M7")

        # the GDS is merged from its DEF, so a GDS older than the DEF shows another layout
        pairs = ((arguments.start_def, arguments.start_gds), (arguments.final_def, arguments.final_gds))
        for def_path, gds_path in pairs:
            if os.path.getmtime(gds_path) < os.path.getmtime(def_path):
                failures.append(f"{gds_path} is older than {def_path}")
                say(f"{gds_path} is older than {def_path}")
        layers, cut_layers, lef_vias = read_lef(arguments.lef)
        cells = read_liberty(arguments.lib)
        table, routing = read_layer_table(arguments.layers)

        # layouts
        vocabulary = (set(layers) | set(lef_vias) | WIRING_STATUS | SPECIAL_SHAPES | WIRING_OPTIONS | ORIENTATIONS
                      | {"(", ")", "*", "+", "NEW", "RECT", "VIRTUAL", "TAPER", "TAPERRULE", "DO", "BY", "STEP",
                         "STRIPE", "RING", "FOLLOWPIN", "COREWIRE", "BLOCKWIRE", "PADRING", "BLOCKRING", "IOWIRE",
                         "FILLWIRE", "FILLWIREOPC", "DRCFILL"})
        designs = []
        for path in (arguments.start_def, arguments.final_def):
            design = read_def(path)
            parse_components(design)
            parse_vias(design)
            parse_pins(design)
            parse_nets(design, "NETS", design.nets, vocabulary)
            parse_nets(design, "SPECIALNETS", design.special, vocabulary)
            designs.append(design)
        start, final = designs
        if start.statements["UNITS"] != final.statements["UNITS"]:
            raise ValueError(f"DEF units differ: {start.statements['UNITS']} and {final.statements['UNITS']}")
        vias = [{name: layers_of & cut_layers for name, layers_of in
                 dict(lef_vias, **{name: entry[0] for name, entry in design.vias.items()}).items()}
                for design in designs]
        def_read = time.time()
        say(f"start {arguments.start_def}: {len(start.components)} components, {len(start.nets)} nets")
        say(f"ECO   {arguments.final_def}: {len(final.components)} components, {len(final.nets)} nets")

        # components, listed only: sign-off's frozen check judges placement and base layers
        say()
        changes = compare_components(start, final)
        for kind in ("added", "removed", "resized", "moved", "flipped"):
            say(f"components {kind}: {len(changes[kind])}")
            for entry in changes[kind][:20]:
                say(f"    {entry}")
        if changes["attributes"]:
            say(f"components with other attributes changed (not a layout change): {len(changes['attributes'])}, "
                f"such as {', '.join(changes['attributes'][:5])}")
        if start.statements["DIEAREA"] != final.statements["DIEAREA"]:
            say(f"die area differs: {start.statements['DIEAREA']} and {final.statements['DIEAREA']}")
        if start.statements["ROW"] != final.statements["ROW"]:
            say("rows differ")
        for keyword in sorted(set(start.sections) | set(final.sections)):
            if start.sections.get(keyword) != final.sections.get(keyword):
                say(f"section {keyword} differs")
        new_vias = sorted(name for name in final.vias if start.vias.get(name, (None, None))[1] != final.vias[name][1])
        if new_vias:
            say(f"vias defined anew in the ECO DEF: {len(new_vias)} ({', '.join(new_vias[:10])})")
        changed_pins = sorted(name for name in set(start.pins) | set(final.pins)
                              if start.pins.get(name) != final.pins.get(name))
        say(f"ports changed: {len(changed_pins)}" + (f" ({', '.join(changed_pins[:10])})" if changed_pins else ""))

        # nets
        say()
        nets = compare_nets(start, final, "nets", vias, layers)
        special = compare_nets(start, final, "special", vias, layers)
        for label, result in (("nets", nets), ("special nets", special)):
            say(f"{label} added: {len(result['added'])}" + (f" ({', '.join(result['added'][:20])})"
                                                             if result["added"] else ""))
            say(f"{label} removed: {len(result['removed'])}" + (f" ({', '.join(result['removed'][:20])})"
                                                                 if result["removed"] else ""))
            say(f"{label} reconnected: {len(result['reconnected'])}"
                + (f" ({', '.join(result['reconnected'][:40])})" if result["reconnected"] else ""))
            if result["attributes"]:
                say(f"{label} with other attributes changed: {len(result['attributes'])} "
                    f"({', '.join(result['attributes'][:20])})")
            say(f"{label} with changed wiring: {len(result['rerouted'])}")
            for name, (wires, cuts, removed, added) in sorted(result["rerouted"].items()):
                state = ("added" if name in result["added"] else "removed" if name in result["removed"]
                         else "reconnected" if name in result["reconnected"] else "rerouted only")
                say(f"    {name:<40} {state:<14} {removed:>4} segments out {added:>4} in, wires "
                    f"{' '.join(wires) or 'none'}, vias {' '.join(cuts) or 'none'}")
        wired_layers = sorted({layer for result in (nets, special) for wires, cuts, _, _ in result["rerouted"].values()
                               for layer in wires + cuts}, key=layers.index)
        say(f"layers of the changed wiring: {' '.join(wired_layers) or 'none'}")

        # spare cells
        say()
        spares, used = spare_use(start, final, arguments.spare)
        if not spares:
            raise ValueError(f"{arguments.start_def}: no instance matches {arguments.spare}")
        masters = Counter(start.components[name][0] for name in used)
        say(f"spare cells used: {len(used)} of {len(spares)}"
            + (f" ({', '.join(f'{count} {master}' for master, count in sorted(masters.items()))})" if used else ""))
        for name in used:
            say(f"    {name} {start.components[name][0]}")
        if arguments.cells_max is not None and len(used) > arguments.cells_max:
            failures.append(f"{len(used)} spare cells used, limit {arguments.cells_max}")

        # protected nets
        say()
        protected = {}
        for design in designs:
            classes, launch_count, gates = protected_classes(Connectivity(design, cells), arguments)
            for label, members in classes.items():
                protected.setdefault(label, set()).update(members)
        say(f"protected nets, from the pins of both layouts ({launch_count} launch registers "
            f"{arguments.launch}, gate {' '.join(gates)}):")
        touched = {}
        for label, members in protected.items():
            if not members:
                raise ValueError(f"no {label} found")
            hits = sorted(name for name in members
                          if name in nets["rerouted"] or name in nets["reconnected"] or name in nets["added"]
                          or name in nets["removed"] or name in nets["attributes"])
            say(f"    {label:<24} {len(members):>5} nets, {len(hits)} changed" + (f": {', '.join(hits[:20])}"
                                                                                  if hits else ""))
            for name in hits:
                touched.setdefault(name, []).append(label)
        if touched:
            failures.append(f"{len(touched)} protected nets changed ({', '.join(sorted(touched)[:10])})")
        say(f"DEF comparison: {def_read - began:.0f} s to read, {time.time() - def_read:.0f} s to compare")

        # masks
        say()
        gds_began = time.time()
        keys, differences, texts, top_names = compare_gds(arguments.start_gds, arguments.final_gds,
                                                          arguments.threads, arguments.tile)
        say(f"GDS {arguments.start_gds} ({top_names[0]}) against {arguments.final_gds} ({top_names[1]}): "
            f"{len(keys)} layers, XOR in {arguments.tile:g} um tiles on {arguments.threads} threads, "
            f"{time.time() - gds_began:.0f} s")
        base_changed, other_changed, metals = [], [], []
        for key in keys:
            if key not in differences and key not in texts:
                continue
            label = layer_label(table, key)
            if key in differences:
                area, count, box = differences[key]
                say(f"    {label:<28} {area:>10.4f} um2 in {count:>5} polygons, within ({box[0]:.3f} {box[1]:.3f}) "
                    f"({box[2]:.3f} {box[3]:.3f})")
            if key in texts:
                say(f"    {label:<28} {texts[key]} labels of the top cell differ")
            if key[0] in BASE_LAYERS:
                base_changed.append(label)
            elif key[0] not in routing:
                other_changed.append(label)
            elif key in differences and routing[key[0]].startswith("M"):
                metals.append(int(routing[key[0]][1:]))
        say(f"layers unchanged: {len(keys) - len(set(differences) | set(texts))} of {len(keys)}")
        top_changed = f"M{max(metals)}" if metals else "none"
        say(f"highest metal changed: {top_changed}")
        if base_changed:
            failures.append(f"base layers changed: {', '.join(base_changed)}")
        if other_changed:
            failures.append(f"layers other than metal and via changed: {', '.join(other_changed)}")
        if arguments.top_metal and metals and max(metals) > int(arguments.top_metal[1:]):
            failures.append(f"metal up to M{max(metals)} changed, limit {arguments.top_metal}")

        # a GDS written from another DEF, such as one older than the ECO's, shows other layers
        drawn = {routing[key[0]] for key in differences if key[0] in routing and table.get(key, "").endswith("drawing")}
        def_only = [layer for layer in wired_layers if layer not in drawn]
        gds_only = [layer for layer in layers if layer in drawn - set(wired_layers)]
        say(f"layers changed in the DEF wiring and not in the GDS: {' '.join(def_only) or 'none'}, "
            f"in the GDS and not in the DEF wiring: {' '.join(gds_only) or 'none'}")
        if def_only or gds_only:
            failures.append(f"the DEF and GDS disagree on the changed layers (DEF only {' '.join(def_only) or 'none'}, "
                            f"GDS only {' '.join(gds_only) or 'none'}), so the GDS may not be written from the DEF")
    except (OSError, ValueError, KeyError, IndexError, RuntimeError, ElementTree.ParseError) as problem:
        finish(f"FAIL metal-fix: the check could not run: {problem}")

    say(f"run time {time.time() - began:.0f} s")
    changed_masks = sorted({routing[key[0]] for key in differences if key[0] in routing},
                           key=lambda name: (int(name[1:]), name[0] == "V"))
    summary = (f"{len(nets['rerouted'])} nets with changed wiring ({len(nets['added'])} added, "
               f"{len(nets['removed'])} removed, {len(nets['reconnected'])} reconnected) on "
               f"{' '.join(wired_layers) or 'no layer'}, {len(special['rerouted'])} special nets, "
               f"{len(used)} spare cells used"
               + (f" (limit {arguments.cells_max})" if arguments.cells_max is not None else "")
               + f", masks changed: {' '.join(changed_masks) or 'none'}, highest metal {top_changed}"
               + (f", labels changed on {', '.join(layer_label(table, key) for key in sorted(texts))}"
                  if texts else ""))
    if failures:
        finish(f"FAIL metal-fix: {'; '.join(failures)}; {summary}")
    finish(f"PASS metal-fix: no protected net changed, only metal and via masks changed; {summary}")


if __name__ == "__main__":
    main()
