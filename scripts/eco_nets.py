#!/usr/bin/env python3
"""Finds the nets of a routed netlist that compute given functions of registers named as in the RTL."""
import argparse
import gzip
import itertools
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import Netlist  # noqa: E402

IDENTIFIER = re.compile(r"[A-Za-z_][\w.\[\]]*")
DEPTH_MAX = 8
SUPPORT_MAX = 8


def read_liberty(paths):
    """Output functions and input pins of every combinational cell, and the sequential cells' names."""
    cells = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body):
                sequential.add(name)
                continue
            pins = {}
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "output" and function:
                    outputs[pin_name] = function.group(1)
                elif direction and direction.group(1) == "input":
                    pins[pin_name] = True
            cells[name] = (sorted(pins), outputs)
    return cells, sequential


def liberty_expression(function):
    """The Liberty function as a Python expression over pin names."""
    text = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    return compile(re.sub(r"\b([01])\b", r"bool(\1)", text).strip(), function, "eval")


def parse_functions(path):
    aliases = {}
    wanted = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split(None, 2)
        if fields[0] == "alias" and len(fields) == 3:
            aliases[fields[1]] = fields[2]
        elif len(fields) >= 2 and fields[0] != "alias":
            wanted.append((fields[0], line.split(None, 1)[1], number))
        else:
            sys.exit(f"{path}:{number}: unreadable line")
    return aliases, wanted


def expand(expression, aliases):
    for _ in range(10):
        new = IDENTIFIER.sub(lambda match: f"({aliases[match.group()]})" if match.group() in aliases
                             else match.group(), expression)
        if new == expression:
            return expression
        expression = new
    sys.exit(f"aliases do not resolve in {expression}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--functions", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--top", default="pgen")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells, sequential = read_liberty(args.lib)
    if not cells:
        sys.exit("no cell functions read from the Liberty files")
    netlist = Netlist(Path(args.netlist).read_text(), args.top)

    # drivers, and the registers by their RTL names
    driver = {}
    registers = {}
    for name, (master, pins) in netlist.instances.items():
        if master in cells:
            for pin in cells[master][1]:
                for net in pins.get(pin, []):
                    driver[net] = (name, pin)
        elif master in sequential and "QN" in pins:
            base = name.split("$", 1)[0]
            registers[base] = pins["QN"][0]
            driver[pins["QN"][0]] = (name, "QN")
    compiled = {}

    def cone(net, leaves, depth=0):
        """The gates behind net back to the given register outputs, or None when it reads anything else."""
        if net in leaves:
            return []
        if depth > DEPTH_MAX or net not in driver:
            return None
        name, pin = driver[net]
        master, pins = netlist.instances[name]
        if pin == "QN":
            return None
        gates = [(name, pin)]
        for input_pin in cells[master][0]:
            inputs = pins.get(input_pin)
            if not inputs:
                return None
            below = cone(inputs[0], leaves, depth + 1)
            if below is None:
                return None
            gates.extend(below)
        return gates

    def evaluate(net, values, memo):
        if net in values:
            return values[net]
        if net in memo:
            return memo[net]
        name, pin = driver[net]
        master, pins = netlist.instances[name]
        key = (master, pin)
        if key not in compiled:
            compiled[key] = liberty_expression(cells[master][1][pin])
        scope = {input_pin: evaluate(pins[input_pin][0], values, memo) for input_pin in cells[master][0]}
        memo[net] = bool(eval(compiled[key], {"bool": bool}, scope))
        return memo[net]

    aliases, wanted = parse_functions(args.functions)
    lines = []
    failed = []
    for label, text, number in wanted:
        expression = expand(text, aliases)
        names = sorted(set(IDENTIFIER.findall(expression)) - {"and", "or", "not"})
        missing = [name for name in names if name not in registers]
        if missing:
            failed.append(f"{label}: no register {', '.join(missing)} in the netlist")
            continue
        if len(names) > SUPPORT_MAX:
            failed.append(f"{label}: more than {SUPPORT_MAX} registers")
            continue
        operators = expression.replace("~", " not ").replace("&", " and ").replace("|", " or ")
        operators = IDENTIFIER.sub(lambda match: f"value[{names.index(match.group())}]"
                                   if match.group() in names else match.group(), operators)
        python = compile(operators.strip(), label, "eval")
        leaves = {registers[name]: name for name in names}

        # candidates: nets within reach of the registers' outputs
        candidates = set(leaves)
        frontier = set(leaves)
        for _ in range(DEPTH_MAX):
            reached = set()
            for net in frontier:
                for instance, _pin in netlist.loads.get(net, []):
                    master, pins = netlist.instances[instance]
                    if master in cells:
                        for output in cells[master][1]:
                            reached.update(pins.get(output, []))
            frontier = reached - candidates
            candidates |= frontier

        # each candidate whose cone reads only those registers, by its truth table
        assignments = list(itertools.product([False, True], repeat=len(names)))
        target = []
        for assignment in assignments:
            target.append(bool(eval(python, {}, {"value": assignment})))
        found = defaultdict(list)
        for net in sorted(candidates):
            if cone(net, leaves) is None:
                continue
            table = []
            for assignment in assignments:
                values = {registers[name]: not value for name, value in zip(names, assignment)}
                table.append(evaluate(net, values, {}))
            if table == target:
                found["true"].append(net)
            elif table == [not value for value in target]:
                found["complement"].append(net)
        if not found:
            failed.append(f"{label}: no net computes {text}")
            continue
        for polarity in ("true", "complement"):
            nets = found.get(polarity, [])
            lines.append(f"dict set eco_nets {label} {polarity} {{{' '.join(nets)}}}")
            print(f"{label} {polarity}: {' '.join(nets) if nets else '-'}")

    if failed:
        for fault in failed:
            print(f"fault: {fault}")
        sys.exit(f"{len(failed)} functions not found")
    with open(args.output, "w") as file:
        file.write(f"# written by scripts/eco_nets.py from {Path(args.netlist).name} and {args.functions}\n")
        file.write("set eco_nets [dict create]\n")
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
