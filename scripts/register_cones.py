#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import Netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class CheckError(Exception):
    pass


# liberty functions

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for name, constant, symbol in EXPRESSION_TOKEN.findall(text.strip()):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("constant", int(constant)))
        elif symbol.strip():
            tokens.append(("symbol", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = exclusive()
        while peek() in (("symbol", "+"), ("symbol", "|")):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = product()
        while peek() == ("symbol", "^"):
            take()
            node = ("xor", node, product())
        return node

    def product():
        node = factor()
        while True:
            if peek() in (("symbol", "*"), ("symbol", "&")):
                take()
                node = ("and", node, factor())
            elif peek()[0] in ("name", "constant") or peek() in (("symbol", "!"), ("symbol", "(")):
                node = ("and", node, factor())
            else:
                return node

    def factor():
        kind, value = take() if position < len(tokens) else (None, None)
        if (kind, value) == ("symbol", "!"):
            node = ("not", factor())
        elif (kind, value) == ("symbol", "("):
            node = either()
            if take() != ("symbol", ")"):
                raise CheckError(f"unbalanced Liberty function {text!r}")
        elif kind == "name":
            node = ("name", value)
        elif kind == "constant":
            node = ("constant", value)
        else:
            raise CheckError(f"unreadable Liberty function {text!r}")
        while peek() == ("symbol", "'"):
            take()
            node = ("not", node)
        return node

    tree = either()
    if position != len(tokens):
        raise CheckError(f"unreadable Liberty function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "name":
        return values[tree[1]]
    if kind == "constant":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def names_in(tree):
    if tree[0] == "name":
        return {tree[1]}
    if tree[0] == "constant":
        return set()
    return set().union(*(names_in(branch) for branch in tree[1:]))


# liberty cells

LIBERTY_LINE = re.compile(r"""^\s*(?:
    (?P<group>cell|pin|bus|ff|latch|statetable|test_cell)\s*\(\s*(?P<arguments>[^)]*)\)
  | (?P<key>direction|function|next_state|clear|preset)\s*:\s*(?P<value>"[^"]*"|[^;\s]+)
)""", re.M | re.X)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.next_state = None
        self.clears = []
        self.other_storage = None

    @property
    def combinational(self):
        return self.state is None and self.other_storage is None and bool(self.functions)


def read_liberty(paths):
    cells = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"no Liberty file {path}")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        cell = pin = None
        for match in LIBERTY_LINE.finditer(text):
            group, key = match.group("group"), match.group("key")
            if group:
                arguments = [word.strip().strip('"') for word in match.group("arguments").split(",")]
                if group == "cell":
                    cell = cells.setdefault(arguments[0], Cell(arguments[0]))
                    pin = None
                elif cell is None:
                    continue
                elif group == "pin":
                    pin = arguments[0]
                elif group == "test_cell":
                    raise CheckError(f"{path}: cell {cell.name} has a test cell model, which is not read")
                elif group == "bus":
                    cell.other_storage = "a bus pin"
                elif group == "ff":
                    cell.state = tuple(arguments)
                    pin = None
                else:
                    cell.other_storage = group
                    pin = None
                continue
            if cell is None:
                continue
            value = match.group("value").strip('"')
            if key == "direction" and pin:
                cell.directions[pin] = value
            elif key == "function" and pin:
                cell.functions[pin] = parse_function(value)
            elif key == "next_state":
                cell.next_state = parse_function(value)
            elif key in ("clear", "preset"):
                cell.clears.append(key)
    return cells


# netlist

def register_key(instance):
    return re.sub(r"\$_\w+$", "", instance)


class Design:
    def __init__(self, label, path, top, cells, scan_enable):
        self.label = label
        self.cells = cells
        self.scan_enable = scan_enable
        if not os.path.exists(path):
            raise CheckError(f"no {label} netlist {path}")
        with open(path) as source:
            try:
                self.netlist = Netlist(source.read(), top)
            except (ValueError, IndexError) as problem:
                raise CheckError(f"{label} netlist {path}: {problem}")
        self.drivers = {}
        self.registers = {}
        for name, (master, pins) in self.netlist.instances.items():
            if master == "assign":
                self.add_driver(pins["Y"][0], (name, "Y"))
                continue
            cell = cells.get(master)
            if cell is None:
                for nets in pins.values():
                    for net in nets:
                        self.drivers.setdefault(net, (name, None))
                continue
            for pin, nets in pins.items():
                if cell.directions.get(pin) == "output" and nets:
                    if len(nets) != 1:
                        raise CheckError(f"{label}: {name} pin {pin} has {len(nets)} nets")
                    self.add_driver(nets[0], (name, pin))
            if cell.state:
                key = register_key(name)
                if key in self.registers:
                    raise CheckError(f"{label}: {name} and {self.registers[key]} both pair as {key}")
                self.registers[key] = name
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                self.add_driver(port, ("port", port))
        self.values = {}
        self.polarities = {}

    def add_driver(self, net, driver):
        if net in self.drivers and self.drivers[net][1] is not None:
            raise CheckError(f"{self.label}: net {net} has two drivers, {self.drivers[net][0]} and {driver[0]}")
        self.drivers[net] = driver

    def pins(self, instance):
        return self.netlist.instances[instance][1]

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def single_net(self, instance, pin):
        nets = self.pins(instance).get(pin, [])
        if len(nets) != 1:
            raise CheckError(f"{self.label}: {instance} pin {pin} is unconnected")
        return nets[0]

    def static_value(self, net, trail=()):
        # value of a net with scan held off, or None where it depends on anything else
        if net in self.values:
            return self.values[net]
        value = None
        if net.startswith("constant:"):
            value = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}.get(net[len("constant:"):])
        elif net == self.scan_enable:
            value = 0
        elif net in self.drivers and net not in trail:
            instance, pin = self.drivers[net]
            master = self.master(instance) if instance != "port" else None
            if master == "assign":
                value = self.static_value(self.pins(instance)["A"][0], trail + (net,))
            elif master in self.cells and self.cells[master].combinational and pin in self.cells[master].functions:
                function = self.cells[master].functions[pin]
                inputs = {}
                for name in names_in(function):
                    inputs[name] = self.static_value(self.single_net(instance, name), trail + (net,))
                if None not in inputs.values():
                    value = evaluate(function, inputs)
        self.values[net] = value
        return value

    def polarity(self, instance):
        # the connected output pins of a register as the value at D (0) or its complement (1)
        if instance in self.polarities:
            return self.polarities[instance]
        cell = self.cells[self.master(instance)]
        if cell.clears:
            raise CheckError(f"{self.label}: register {instance} ({cell.name}) has an asynchronous clear or preset")
        if cell.next_state is None or len(cell.state) != 2:
            raise CheckError(f"{self.label}: register {instance} ({cell.name}) has no next state in the libraries")
        others = sorted(names_in(cell.next_state) - {"D"})
        fixed = {}
        for pin in others:
            fixed[pin] = self.static_value(self.single_net(instance, pin))
        loose = [pin for pin in others if fixed[pin] is None]
        stored = set()
        for data in (0, 1):
            for choice in range(1 << len(loose)):
                values = dict(fixed, D=data)
                values.update({pin: (choice >> index) & 1 for index, pin in enumerate(loose)})
                stored.add((data, evaluate(cell.next_state, values)))
        if len(stored) != 2 or {data for data, _ in stored} != {0, 1} or len({state for _, state in stored}) != 2:
            raise CheckError(f"{self.label}: register {instance} ({cell.name}) does not store its D pin with "
                             f"{self.scan_enable} at 0 ({', '.join(f'{pin}={fixed[pin]}' for pin in others)})")
        state_of = dict(stored)
        result = {}
        for pin, nets in self.pins(instance).items():
            if cell.directions.get(pin) != "output" or not nets:
                continue
            outputs = set()
            for data in (0, 1):
                state = state_of[data]
                variables = {cell.state[0]: state, cell.state[1]: 1 - state}
                function = cell.functions.get(pin)
                if function is None or not names_in(function) <= set(variables):
                    raise CheckError(f"{self.label}: register {instance} pin {pin} is no function of the state")
                outputs.add((data, evaluate(function, variables)))
            if outputs == {(0, 0), (1, 1)}:
                result[pin] = 0
            elif outputs == {(0, 1), (1, 0)}:
                result[pin] = 1
            else:
                raise CheckError(f"{self.label}: register {instance} pin {pin} is constant")
        self.polarities[instance] = result
        return result

    def cone(self, targets):
        # cells between the D pins of the targets and register outputs, ports and constants
        cells = {}
        leaves = {}
        pending = []
        for name in targets:
            self.polarity(name)
            pending.append(self.single_net(name, "D"))
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("constant:"):
                value = self.static_value(net)
                if value is None:
                    raise CheckError(f"{self.label}: constant {net[9:]} in a cone")
                leaves[net] = ("constant", value, 0)
                continue
            if net == self.scan_enable:
                leaves[net] = ("constant", 0, 0)
                continue
            driver = self.drivers.get(net)
            if driver is None:
                raise CheckError(f"{self.label}: net {net} in a cone has no driver")
            instance, pin = driver
            if instance == "port":
                leaves[net] = ("port", net, 0)
                continue
            master = self.master(instance)
            if master == "assign":
                cells[instance] = None
                pending.append(self.pins(instance)["A"][0])
                continue
            cell = self.cells.get(master)
            if cell is None or pin is None:
                raise CheckError(f"{self.label}: the cone reaches {instance}, a {master}, which the libraries lack")
            if cell.state:
                polarity = self.polarity(instance)
                leaves[net] = ("register", register_key(instance), polarity[pin])
                continue
            if not cell.combinational:
                raise CheckError(f"{self.label}: the cone reaches {instance}, a {master} ({cell.other_storage})")
            cells[instance] = None
            for input_pin, direction in cell.directions.items():
                if direction == "input":
                    pending.append(self.single_net(instance, input_pin))
        return list(cells), leaves


# cone verilog

def write_cone(out, module, design, targets, cells, leaves, variables):
    names = {}

    def local(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    # a register's input stands for the value at its D pin, so a net on its QN reads the complement
    body = []
    for net, (kind, value, inverted) in leaves.items():
        if kind == "constant":
            body.append(f"  assign {local(net)} = 1'b{value};")
        else:
            body.append(f"  assign {local(net)} = {'~' if inverted else ''}leaf[{variables[(kind, value)]}];")
    for index, instance in enumerate(cells):
        master, pins = design.netlist.instances[instance]
        if master == "assign":
            body.append(f"  assign {local(pins['Y'][0])} = {local(pins['A'][0])};")
            continue
        cell = design.cells[master]
        connections = [f".{pin}({local(nets[0])})" for pin, nets in pins.items()
                       if pin in cell.directions and nets]
        body.append(f"  {master} u{index} ({', '.join(connections)});")
    for index, instance in enumerate(targets):
        body.append(f"  assign target[{index}] = {local(design.single_net(instance, 'D'))};")
    out.write(f"module {module} (input [{len(variables) - 1}:0] leaf, output [{len(targets) - 1}:0] target);\n")
    for net in names.values():
        out.write(f"  wire {net};\n")
    out.write("\n".join(body) + "\nendmodule\n\n")


def simulate(design, cells, leaves, targets, variables, assignment):
    values = {}
    for net, (kind, value, inverted) in leaves.items():
        values[net] = value if kind == "constant" else assignment[variables[(kind, value)]] ^ inverted
    remaining = list(cells)
    while remaining:
        waiting = []
        for instance in remaining:
            master, pins = design.netlist.instances[instance]
            if master == "assign":
                if pins["A"][0] in values:
                    values[pins["Y"][0]] = values[pins["A"][0]]
                else:
                    waiting.append(instance)
                continue
            cell = design.cells[master]
            inputs = {pin: values.get(nets[0]) for pin, nets in pins.items() if cell.directions.get(pin) == "input"}
            if None in inputs.values():
                waiting.append(instance)
                continue
            for pin, function in cell.functions.items():
                if pins.get(pin):
                    values[pins[pin][0]] = evaluate(function, inputs)
        if len(waiting) == len(remaining):
            raise CheckError(f"{design.label}: the cone has a combinational loop")
        remaining = waiting
    return [values[design.single_net(name, "D")] for name in targets]


# proof

def prove(group, golden, candidate, work, prover, libraries, budget, threads):
    name, bits = group
    folder = os.path.join(work, re.sub(r"[^\w]+", "_", name).strip("_"))
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(os.path.join(folder, "in"))
    started = time.monotonic()

    targets = {}
    sides = {}
    for design in (golden, candidate):
        instances = []
        for bit in bits:
            register = f"{name}[{bit}]"
            if register not in design.registers:
                raise CheckError(f"the {design.label} netlist has no register {register}")
            instances.append(design.registers[register])
        targets[design.label] = instances
        sides[design.label] = design.cone(instances)

    keys = sorted({(kind, value) for _, leaves in sides.values() for kind, value, _ in leaves.values()
                   if kind != "constant"})
    variables = {key: index for index, key in enumerate(keys)}
    missing = [value for kind, value in keys if kind == "register" and
               (value not in golden.registers or value not in candidate.registers)]
    if missing:
        raise CheckError(f"cone input in one netlist only: {', '.join(missing[:4])}")
    if not keys:
        raise CheckError("the cones have no input")

    for design in (golden, candidate):
        with open(os.path.join(folder, "in", f"{design.label}.v"), "w") as out:
            write_cone(out, "cone", design, targets[design.label], *sides[design.label], variables)
    with open(os.path.join(folder, "inputs.txt"), "w") as out:
        for (kind, value), index in variables.items():
            out.write(f"leaf[{index}] {kind} {value}\n")
        for index, bit in enumerate(bits):
            out.write(f"target[{index}] register {name}[{bit}]\n")

    size = f"{len(keys)} inputs, {len(sides['golden'][0])} and {len(sides['candidate'][0])} cells"
    command = [sys.executable, prover, folder, "--budget", str(budget), "--threads", str(threads)]
    for library in libraries:
        command += ["--lib", library]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=budget + 120)
    except subprocess.TimeoutExpired:
        return name, "UNDECIDED", time.monotonic() - started, f"{size}, no answer after {budget + 120} s"
    elapsed = time.monotonic() - started
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    said = lines[-1] if lines else (result.stderr.strip().splitlines() or ["no output"])[-1]
    if result.returncode == 0:
        return name, "PROVED", elapsed, size
    if result.returncode == 1:
        found = counterexample(golden, candidate, sides, targets, bits, variables, folder)
        return name, "FAIL", elapsed, f"{size}, {found}"
    if result.returncode == 2:
        return name, "UNDECIDED", elapsed, f"{size}, {said}"
    return name, "FAIL", elapsed, f"{size}, the proof did not run (exit {result.returncode}): {said}"


def counterexample(golden, candidate, sides, targets, bits, variables, folder):
    path = os.path.join(folder, "counterexample.txt")
    if not os.path.exists(path):
        return f"the cones differ, but {path} was not written"
    assignment = {}
    with open(path) as source:
        for line in source:
            found = re.fullmatch(r"leaf\[(\d+)\]\s+([01])", line.strip())
            if found:
                assignment[int(found.group(1))] = int(found.group(2))
            elif line.strip():
                return f"unreadable line in {path}: {line.strip()!r}"
    if sorted(assignment) != list(range(len(variables))):
        return f"the cones differ, but {path} does not give every input"
    results = {}
    for design in (golden, candidate):
        cells, leaves = sides[design.label]
        results[design.label] = simulate(design, cells, leaves, targets[design.label], variables, assignment)
    differing = [bits[index] for index in range(len(bits)) if results["golden"][index] != results["candidate"][index]]
    if not differing:
        return f"the counterexample in {path} shows no difference in the Liberty functions"
    words = {}
    for (kind, value), index in variables.items():
        word = re.fullmatch(r"(.*)\[(\d+)\]", value)
        base, bit = (word.group(1), int(word.group(2))) if word else (value, 0)
        words[base] = words.get(base, 0) | assignment[index] << bit
    inputs = ", ".join(f"{base} = 0x{word:x}" for base, word in sorted(words.items()))
    golden_word = sum(value << bits[index] for index, value in enumerate(results["golden"]))
    candidate_word = sum(value << bits[index] for index, value in enumerate(results["candidate"]))
    return (f"counterexample {inputs}: golden 0x{golden_word:x}, candidate 0x{candidate_word:x} "
            f"over the listed bits, bits {', '.join(map(str, differing))} differ")


# register list

def read_points(path):
    registers = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if fields[:2] == ["undecided", "registers"] and len(fields) == 3:
                registers.append(fields[2])
            elif len(fields) == 1:
                registers.append(fields[0])
            else:
                raise CheckError(f"{path} line {number} is not a register: {line.strip()!r}")
    if not registers:
        raise CheckError(f"{path} lists no register")
    groups = {}
    for register in registers:
        word = re.fullmatch(r"(.+)\[(\d+)\]", register)
        if not word:
            raise CheckError(f"{register} is not one bit of a word")
        groups.setdefault(word.group(1), set()).add(int(word.group(2)))
    return len(set(registers)), [(name, sorted(bits)) for name, bits in groups.items()]


def span(bits):
    if len(bits) == 1:
        return f"[{bits[0]}]"
    if bits == list(range(bits[0], bits[-1] + 1)):
        return f"[{bits[-1]}:{bits[0]}]"
    return "[" + ",".join(map(str, reversed(bits))) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty file of the standard cells")
    parser.add_argument("--points", required=True, help="undecided registers NAME lines, or one register a line")
    parser.add_argument("--work", required=True)
    parser.add_argument("--prover", default=os.path.join(ROOT, "tools", "cone_proof.py"))
    parser.add_argument("--top", default="pgen")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--budget", type=int, default=900, help="seconds for the proof of each group")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.monotonic()

    try:
        if not 1 <= args.threads <= 4:
            raise CheckError("--threads is 1 to 4")
        if not os.path.exists(args.prover):
            raise CheckError(f"no prover {args.prover}")
        count, groups = read_points(args.points)
        os.makedirs(args.work, exist_ok=True)
        cells = read_liberty(args.lib)
        golden = Design("golden", args.golden, args.top, cells, args.scan_enable)
        candidate = Design("candidate", args.candidate, args.top, cells, args.scan_enable)
    except (CheckError, OSError) as problem:
        print(f"FAIL undecided: {problem}")
        sys.exit(1)
    print(f"read {len(cells)} cells, {len(golden.registers)} golden and {len(candidate.registers)} candidate "
          f"registers, {count} registers in {len(groups)} groups, {time.monotonic() - started:.0f} s")
    sys.stdout.flush()

    results = []
    for name, bits in groups:
        try:
            results.append(prove((name, bits), golden, candidate, args.work, args.prover, args.lib,
                                 args.budget, args.threads))
        except CheckError as problem:
            results.append((name, "FAIL", 0.0, str(problem)))
        verdict, elapsed, detail = results[-1][1:]
        registers = f"{len(bits)} register{'s' if len(bits) > 1 else ''}"
        print(f"{verdict:9} {name}{span(bits)} ({registers}) {elapsed:.1f} s: {detail}")
        sys.stdout.flush()

    read = [pins for design in (golden, candidate) for pins in design.polarities.values()]
    complement = sum(1 for pins in read if pins == {"QN": 1})
    print(f"{complement} of the {len(read)} registers read in the two netlists drive only QN, "
          "the complement of the value at D")

    total = time.monotonic() - started
    bad = [f"{name} {verdict}" for name, verdict, _, _ in results if verdict != "PROVED"]
    if bad:
        print(f"FAIL undecided: {len(bad)} of {len(groups)} groups not proved equal ({', '.join(bad)}), {total:.0f} s")
        sys.exit(1)
    print(f"PASS undecided: {count} registers in {len(groups)} groups proved equal, cone by cone with "
          f"{args.scan_enable} at 0, {args.threads} threads, {total:.0f} s")


if __name__ == "__main__":
    main()
