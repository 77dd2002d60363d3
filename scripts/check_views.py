#!/usr/bin/env python3
import argparse
import collections
import re
import sys

TABLES = {"cell_rise", "cell_fall", "rise_constraint", "fall_constraint"}
TOKEN = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+\[\]$!\']+|[(){}:;,]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as text:
        source = text.read()
    source = re.sub(r"/\*.*?\*/", " ", source, flags=re.S).replace("\\\n", " ")
    tokens = []
    at = 0
    while at < len(source):
        match = TOKEN.match(source, at)
        if not match:
            raise ValueError(f"{path}: unread text {source[at:at + 30]!r}")
        if not match.group().isspace():
            tokens.append(match.group())
        at = match.end()
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "the end"
            raise ValueError(f"{path}: expected {token!r} at token {position}, found {found!r}")
        position += 1

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            position += 1
            values = []
            while tokens[position] != ";":
                values.append(tokens[position].strip('"'))
                position += 1
            position += 1
            parent.attributes[name] = " ".join(values)
            return
        expect("(")
        args = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = Group(name, args)
            while tokens[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.attributes.setdefault(name, " ".join(args))

    root = Group("root", [])
    while position < len(tokens):
        statement(root)
    return root


def liberty_arcs(path, cell_name):
    library = parse_liberty(path)
    cells = [cell for top in library.children("library") for cell in top.children("cell") if cell.args == [cell_name]]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells named {cell_name}")
    pins = {}
    arcs = collections.defaultdict(collections.Counter)
    empty = []

    def read_pin(pin, name, inherited):
        pins[name] = pin.attributes.get("direction", inherited.get("direction", "?"))
        for timing in inherited.get("timing", []) + pin.children("timing"):
            key = (timing.attributes.get("related_pin"), timing.attributes.get("timing_type", "combinational"))
            tables = [table for table in timing.groups if table.kind in TABLES]
            if not tables or any(not table.attributes.get("values") for table in tables):
                empty.append(f"{name} {key[1]}")
            arcs[name][key] += 1

    for bus in cells[0].children("bus"):
        shared = {"direction": bus.attributes.get("direction", "?"), "timing": bus.children("timing")}
        for pin in bus.children("pin"):
            read_pin(pin, pin.args[0], shared)
    for pin in cells[0].children("pin"):
        read_pin(pin, pin.args[0], {})
    return pins, arcs, empty


def netlist_ports(path, module):
    with open(path) as text:
        source = text.read()
    match = re.search(rf"\bmodule\s+{re.escape(module)}\b(.*?)\bendmodule\b", source, flags=re.S)
    if not match:
        raise ValueError(f"{path}: no module {module}")
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(1), flags=re.M):
        for name in (name.strip() for name in names.split(",")):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ValueError(f"{path}: module {module} has no ports")
    return ports


def sdc_statements(path):
    with open(path) as text:
        source = text.read().replace("\\\n", " ")
    for line in source.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def objects(text, kind):
    return [name for group in re.findall(rf"\[{kind} \{{([^}}]*)\}}\]", text) for name in group.split()]


def expected_arcs(sdc, ports):
    clock_source = {}
    generated = {}
    constants = set()
    delays = collections.defaultdict(set)
    for line in sdc_statements(sdc):
        command = line.split()[0]
        if command == "create_clock":
            name = re.search(r"-name (\S+)", line).group(1)
            clock_source[name] = objects(line, "get_ports")[0]
        elif command == "create_generated_clock":
            name = re.search(r"-name (\S+)", line).group(1)
            source, target = objects(line, "get_ports")
            generated[name] = (source, target)
        elif command == "set_case_analysis":
            constants.update(objects(line, "get_ports"))
        elif command in ("set_input_delay", "set_output_delay"):
            clock = objects(line, "get_clocks")[0]
            for port in objects(line, "get_ports"):
                delays[port].add(clock)
    for name, (source, _) in generated.items():
        clock_source[name] = source

    expected = {}
    unclassified = []
    for port, direction in ports.items():
        if port in clock_source.values():
            expected[port] = {(None, "min_clock_tree_path"), (None, "max_clock_tree_path")}
        elif port in (target for _, target in generated.values()):
            expected[port] = {(source, "combinational") for source, target in generated.values() if target == port}
        elif port in constants:
            expected[port] = set()
        elif port in delays and direction == "input":
            expected[port] = {(clock_source[clock], kind) for clock in delays[port] for kind in ("setup_rising", "hold_rising")}
        elif port in delays and direction == "output":
            expected[port] = {(clock_source[clock], "rising_edge") for clock in delays[port]}
        else:
            unclassified.append(port)
    return expected, constants, unclassified


def lef_summary(path, macro, ports, supply_layers):
    with open(path) as text:
        source = text.read()
    match = re.search(rf"^MACRO {re.escape(macro)}\b(.*?)^END {re.escape(macro)}\b", source, flags=re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no macro {macro}")
    body = match.group(1)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, flags=re.S | re.M):
        use = re.search(r"USE (\w+)", pin)
        layers = set(re.findall(r"LAYER (\S+)", pin))
        shapes = len(re.findall(r"\b(?:RECT|POLYGON)\b", pin))
        pins[name] = (use.group(1) if use else "SIGNAL", layers, shapes)
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, flags=re.S | re.M)
    problems = []
    missing = sorted(port for port in ports if port not in pins or not pins[port][2])
    if missing:
        problems.append(f"LEF lacks {len(missing)} port pins with shapes, such as {', '.join(missing[:3])}")
    for use in ("POWER", "GROUND"):
        straps = [name for name, (kind, layers, shapes) in pins.items() if kind == use and layers & supply_layers and shapes]
        if not straps:
            problems.append(f"LEF has no {use.lower()} pin with shapes on {' or '.join(sorted(supply_layers))}")
    obstruction_layers = sorted(set(re.findall(r"LAYER (\S+)", obstruction.group(1)))) if obstruction else []
    if not obstruction_layers:
        problems.append("LEF has no obstructions")
    supplies = ", ".join(f"{name} on {' '.join(sorted(layers))} ({shapes} shapes)"
                         for name, (kind, layers, shapes) in sorted(pins.items()) if kind in ("POWER", "GROUND"))
    summary = (f"{path}: {sum(1 for port in ports if port in pins)} of {len(ports)} signal pins, {supplies}, "
               f"obstructions on {' '.join(obstruction_layers) or 'no layer'}")
    return summary, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", default="pgen")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True, help="the written func constraints")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--supply-layers", type=lambda text: text.split(","), required=True, help="such as M8,M9")
    parser.add_argument("--table", help="file for the arc counts by pin")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    problems = []
    lines = []
    ports = {}
    constants = set()
    try:
        ports = netlist_ports(args.netlist, args.cell)
        expected, constants, unclassified = expected_arcs(args.sdc, ports)
        for port in unclassified:
            problems.append(f"{port} has neither a clock nor a constant in {args.sdc}, so its arc is unknown")
        summary, lef_problems = lef_summary(args.lef, args.cell, ports, set(args.supply_layers))
        lines.append(summary)
        problems += lef_problems

        table = ["liberty pin related_pin timing_type groups"]
        for path in args.liberty:
            pins, arcs, empty = liberty_arcs(path, args.cell)
            missing = []
            for port in sorted(expected):
                if port not in pins:
                    missing.append(f"{port} (no pin)")
                    continue
                for related, kind in sorted(expected[port], key=str):
                    if not arcs[port][(related, kind)]:
                        missing.append(f"{port} {kind}" + (f" from {related}" if related else ""))
            extra = sorted(set(pins) - set(ports))
            problems += [f"{path}: no arc {item}" for item in missing]
            problems += [f"{path}: pin {name} is not a port of {args.netlist}" for name in extra]
            problems += [f"{path}: arc {item} has no table" for item in empty]
            counts = collections.Counter(kind for pin in arcs.values() for (_, kind) in pin)
            lines.append(f"{path}: {len(pins)} pins, arcs by type: "
                         + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items()))
                         + f"; {len(missing)} expected arcs missing")
            for pin in sorted(arcs):
                for (related, kind), groups in sorted(arcs[pin].items(), key=str):
                    table.append(f"{path} {pin} {related or '-'} {kind} {groups}")
        if args.table:
            with open(args.table, "w") as out:
                out.write("\n".join(table) + "\n")
    except (OSError, ValueError, IndexError, AttributeError) as problem:
        problems.append(f"unread input: {problem}")

    print("\n".join(lines))
    if constants:
        print(f"constant by case analysis, so without arcs: {' '.join(sorted(constants))}")
    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        count = f"{len(problems)} problem" + ("s" if len(problems) > 1 else "")
        print(f"FAIL views: {count}" + (", the first 20 listed" if len(problems) > 20 else ""))
        sys.exit(1)
    print(f"PASS views: every port of {len(ports)} has its arcs in {len(args.liberty)} Liberty files, LEF complete")


if __name__ == "__main__":
    main()
