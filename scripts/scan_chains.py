#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;.:#=])
""", re.S | re.X)

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


class Netlist:
    def __init__(self, text, top):
        self.ports = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.parse(self.tokens(text), top)

    @staticmethod
    def tokens(text):
        position = 0
        found = []
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise ValueError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
            position = match.end()
            kind = match.lastgroup
            if kind != "space":
                value = match.group()
                found.append(("name", value[1:]) if kind == "escaped" else (kind, value))
        return found

    def parse(self, tokens, top):
        index = 0
        while index < len(tokens) and tokens[index] != ("name", "module"):
            index += 1
        while index < len(tokens):
            if tokens[index] != ("name", "module"):
                raise ValueError(f"expected a module, found {tokens[index][1]!r}")
            name = tokens[index + 1][1]
            end = index
            while tokens[end] != ("name", "endmodule"):
                end += 1
            if name == top:
                self.parse_module(tokens[index:end])
                return
            index = end + 1
        raise ValueError(f"no module {top}")

    def parse_module(self, tokens):
        statements = []
        current = []
        for token in tokens:
            if token == ("symbol", ";"):
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements[1:]:
            keyword = statement[0][1]
            if keyword in ("input", "output", "inout"):
                self.declare_ports(keyword, statement[1:])
            elif keyword in ("wire", "tri", "supply0", "supply1"):
                continue
            elif keyword == "assign":
                self.parse_assign(statement[1:])
            else:
                self.parse_instance(statement)

    def declare_ports(self, direction, tokens):
        width = None
        position = 0
        if tokens[0] == ("symbol", "["):
            msb, lsb = int(tokens[1][1]), int(tokens[3][1])
            width = (msb, lsb)
            position = 5
        for kind, value in tokens[position:]:
            if kind == "name":
                if width:
                    low, high = min(width), max(width)
                    for bit in range(low, high + 1):
                        self.ports[f"{value}[{bit}]"] = direction
                else:
                    self.ports[value] = direction

    @staticmethod
    def expression(tokens):
        bits = []
        position = 0
        while position < len(tokens):
            kind, value = tokens[position]
            if kind == "name":
                if tokens[position + 1:position + 2] == [("symbol", "[")]:
                    bits.append(f"{value}[{tokens[position + 2][1]}]")
                    position += 4
                    continue
                bits.append(value)
            elif kind == "constant":
                bits.append(f"constant:{value}")
            elif value not in "{},":
                raise ValueError(f"unexpected {value!r} in a connection")
            position += 1
        return bits

    def parse_assign(self, tokens):
        split = tokens.index(("symbol", "="))
        left = self.expression(tokens[:split])
        right = self.expression(tokens[split + 1:])
        if len(left) != len(right):
            raise ValueError(f"assign of unequal widths: {left} = {right}")
        for target, source in zip(left, right):
            name = f"assign:{target}"
            self.instances[name] = ("assign", {"A": [source], "Y": [target]})
            self.loads[source].append((name, "A"))

    def parse_instance(self, tokens):
        if len(tokens) < 3 or tokens[0][0] != "name" or tokens[1][0] != "name" or tokens[2] != ("symbol", "("):
            raise ValueError(f"unreadable statement starting {' '.join(value for _, value in tokens[:6])}")
        master, name = tokens[0][1], tokens[1][1]
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ("symbol", ","):
                position += 1
                continue
            if tokens[position] != ("symbol", ".") or tokens[position + 2] != ("symbol", "("):
                raise ValueError(f"{name}: only named connections are read")
            pin = tokens[position + 1][1]
            depth = 0
            end = position + 2
            while True:
                if tokens[end] == ("symbol", "("):
                    depth += 1
                elif tokens[end] == ("symbol", ")"):
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = self.expression(tokens[position + 3:end])
            position = end + 1
        self.instances[name] = (master, pins)
        for pin, nets in pins.items():
            for net in nets:
                self.loads[net].append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None


def reach(netlist, start):
    # scan inputs and scan_out ports behind buffers and inverters, with the inversions on the way
    flops = []
    outputs = []
    pending = [(start, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out[") and netlist.ports.get(net) == "output":
            outputs.append((net, inversions))
        for name, pin in netlist.loads.get(net, []):
            master = netlist.master(name)
            if pin == "SI":
                flops.append((name, inversions))
            elif pin == "A" and (master == "assign" or BUFFER.match(master) or INVERTER.match(master)):
                output = netlist.net(name, "Y")
                if output:
                    pending.append((output, inversions + (1 if INVERTER.match(master) else 0)))
    return flops, outputs


def trace(netlist, index):
    start = f"scan_in[{index}]"
    if netlist.ports.get(start) != "input":
        raise ValueError(f"no input port {start}")
    flops = []
    inversions = 0
    on_chain = set()
    net = start
    while True:
        found, outputs = reach(netlist, net)
        if len(found) > 1:
            raise ValueError(f"chain {index} forks after {len(flops)} flops into {', '.join(name for name, _ in found[:4])}")
        if found:
            name, step = found[0]
            if name in on_chain:
                raise ValueError(f"chain {index} loops back to {name}")
            if outputs:
                raise ValueError(f"chain {index} reaches {outputs[0][0]} and goes on to {name}")
            on_chain.add(name)
            flops.append(name)
            inversions += step + 1
            net = netlist.net(name, "QN")
            if net is None:
                raise ValueError(f"chain {index} ends at {name}, whose QN drives nothing")
            continue
        wanted = [step for port, step in outputs if port == f"scan_out[{index}]"]
        if len(outputs) != 1 or not wanted:
            last = flops[-1] if flops else start
            raise ValueError(f"chain {index} stops after {len(flops)} flops at {last}, "
                             f"reaching {[port for port, _ in outputs] or 'no scan input or scan_out port'}")
        return flops, inversions + wanted[0]


def enable_sources(netlist):
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        if (master == "assign" or BUFFER.match(master) or INVERTER.match(master)) and len(pins.get("Y", [])) == 1:
            drivers[pins["Y"][0]] = (pins.get("A", [None])[0], 1 if INVERTER.match(master) else 0)
    return drivers


def source(drivers, net):
    # back through buffers and inverters to the net that a port or another cell drives
    inversions = 0
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        net, step = drivers[net]
        inversions += step
    return net, inversions % 2


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def eco_changes(path):
    used = {}
    insertions = []
    with open(path) as changes:
        for number, line in enumerate(changes, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if fields[0] == "spare":
                if len(fields) < 3:
                    raise ValueError(f"{path} line {number} is not spare INSTANCE MASTER USE: {line.strip()!r}")
                used[unescape(fields[1])] = fields[2]
            elif fields[0] == "scan":
                if len(fields) != 5 or not fields[1].isdigit():
                    raise ValueError(f"{path} line {number} is not scan CHAIN INSERTED AFTER BEFORE: {line.strip()!r}")
                insertions.append((int(fields[1]), *(unescape(field) for field in fields[2:])))
    return used, insertions


def check_insertions(netlist, results, used, insertions, spares):
    drivers = enable_sources(netlist)
    listed = {(chain, name) for chain, name, _, _ in insertions}
    for index, (flops, _) in enumerate(results):
        for position, name in enumerate(flops):
            if re.match(spares, name) and (index, name) not in listed:
                neighbours = " and ".join(flops[max(position - 1, 0):position] + flops[position + 1:position + 2])
                raise ValueError(f"spare flop {name} lies on chain {index} beside {neighbours} but no scan line inserts it there")

    for chain, name, after, before in insertions:
        if not 0 <= chain < len(results):
            raise ValueError(f"{name} is listed as inserted into chain {chain}, which does not exist")
        if not re.match(spares, name):
            raise ValueError(f"{name} is listed as inserted into chain {chain} but is not a spare flop")
        if name not in netlist.instances:
            raise ValueError(f"inserted flop {name} is not in the netlist")
        if used.get(name) != netlist.master(name):
            raise ValueError(f"inserted flop {name} ({netlist.master(name)}) is not listed as a spare in use with its master")
        flops = results[chain][0]
        if after not in flops:
            raise ValueError(f"chain {chain} does not hold {after}, after which {name} is listed")
        position = flops.index(after)
        found = flops[position + 1:position + 3]
        if found != [name, before]:
            raise ValueError(f"chain {chain} holds {' and '.join(found) or 'nothing'} after {after}, "
                             f"not {name} and {before} as listed")

        # the inserted flop's QN must be the one inversion that the chain gains
        for start, end in ((after, name), (name, before)):
            steps = [step for flop, step in reach(netlist, netlist.net(start, "QN"))[0] if flop == end]
            if steps[0] % 2:
                raise ValueError(f"chain {chain} inverts between {start} and {end}, "
                                 "so the insertion does not add exactly one inversion")

        enable = netlist.net(name, "SE")
        family = source(drivers, enable)
        for neighbour in (after, before):
            expected = source(drivers, netlist.net(neighbour, "SE"))
            if enable is None or family != expected:
                origin = "" if family[0] == enable else f", from {family[0]}{', inverted' if family[1] else ''}"
                raise ValueError(f"inserted flop {name} has SE on {enable}{origin}, but its neighbour {neighbour} "
                                 f"has it from {expected[0]}{', inverted' if expected[1] else ''}")


def stitched_lengths(path):
    lengths = {}
    with open(path) as report:
        for line in report:
            if not line.strip():
                continue
            match = re.match(r"chain (\d+) \S+ (\d+) flops", line)
            if not match:
                raise ValueError(f"{path}: unread line {line.strip()!r}")
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="pgen")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--stitched", help="chain report of the stitching stage, whose lengths must match")
    parser.add_argument("--output", required=True)
    parser.add_argument("--spares", default=r"spare_(\d+)_flop_\d+$",
                        help="spare flops, which stay off the chains with their scan enable on their cluster's low tie")
    parser.add_argument("--inserted", help="changes file of a metal-only ECO, whose scan lines insert spare flops "
                                           "into the stitched chains")
    args = parser.parse_args()

    try:
        with open(args.netlist) as text:
            netlist = Netlist(text.read(), args.top)
        results = [trace(netlist, index) for index in range(args.chains)]

        # every scan flop on exactly one chain
        scan_flops = {name for name, (master, pins) in netlist.instances.items() if "SI" in pins}
        chained = [name for flops, _ in results for name in flops]
        if len(chained) != len(set(chained)):
            raise ValueError("a flop lies on two chains")
        spares = set()
        for name in scan_flops - set(chained):
            match = re.match(args.spares, name)
            if match:
                enable = netlist.instances[name][1].get("SE")
                if enable != [f"spare_{match.group(1)}_lo"]:
                    raise ValueError(f"spare flop {name} has its scan enable on {enable}, not on its cluster's low tie")
                spares.add(name)
        missing = sorted(scan_flops - set(chained) - spares)
        if missing:
            raise ValueError(f"{len(missing)} scan flops lie on no chain, such as {', '.join(missing[:3])}")

        insertions = []
        if args.inserted:
            if not args.stitched:
                raise ValueError("--inserted needs the stitching stage's chain report (--stitched)")
            used, insertions = eco_changes(args.inserted)
            check_insertions(netlist, results, used, insertions, args.spares)

        if args.stitched:
            expected = stitched_lengths(args.stitched)
            for chain, _, _, _ in insertions:
                if chain in expected:
                    expected[chain] += 1
            for index, (flops, _) in enumerate(results):
                if expected.get(index) != len(flops):
                    made = "the stitching stage made" if not insertions else "the stitching stage and the ECO made"
                    raise ValueError(f"chain {index} holds {len(flops)} flops, {made} {expected.get(index)}")
    except (OSError, ValueError, IndexError) as problem:
        print(f"FAIL scan chains: {problem}")
        sys.exit(1)

    with open(args.output, "w") as out:
        for index, (flops, inversions) in enumerate(results):
            out.write(f"{index} {len(flops)} {inversions % 2} {flops[0]} {flops[-1]}\n")
    lengths = " ".join(str(len(flops)) for flops, _ in results)
    inserted = "".join(f", {name} inserted into chain {chain} after {after}" for chain, name, after, _ in insertions)
    print(f"PASS scan chains: {len(chained)} flops on {args.chains} chains of {lengths}, {len(spares)} spare flops held off them"
          f"{inserted}")


if __name__ == "__main__":
    main()
