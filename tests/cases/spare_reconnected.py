#!/usr/bin/env python3
import argparse
import os
import re
import sys

PLACE = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def section(text, keyword):
    found = re.search(r"^%s (\d+) ;\n(.*?)^END %s\n" % (keyword, keyword), text, re.M | re.S)
    if not found:
        sys.exit(f"spare_reconnected: no {keyword} section")
    statements = [chunk for chunk in re.split(r"(?m)^(?=\s*- )", found.group(2)) if chunk.strip()]
    return found, statements


class Nets:
    def __init__(self, statements):
        self.statements = statements
        self.pins = {}
        for index, statement in enumerate(statements):
            for pin in PIN.findall(statement.split("+")[0]):
                self.pins[pin] = index

    def net(self, instance, pin):
        index = self.pins.get((instance, pin))
        if index is None:
            sys.exit(f"spare_reconnected: {instance}/{pin} is on no net")
        return self.statements[index].split()[1]

    def move(self, instance, pin, net):
        # off its net, onto the named one, which is added when it does not exist
        index = self.pins.pop((instance, pin), None)
        if index is not None:
            statement = self.statements[index]
            connections = statement.split("+")[0]
            stripped = re.sub(r"\(\s*%s\s+%s\s*\)\s*" % (re.escape(instance), re.escape(pin)), "", connections, count=1)
            self.statements[index] = stripped + statement[len(connections):]
        targets = [index for index, statement in enumerate(self.statements) if statement.split()[1] == net]
        if targets:
            index = targets[0]
            statement = self.statements[index]
            head = re.match(r"\s*-\s+\S+", statement).end()
            self.statements[index] = statement[:head] + f" ( {instance} {pin} )" + statement[head:]
        else:
            index = len(self.statements)
            self.statements.append(f"- {net} ( {instance} {pin} ) + USE SIGNAL ;\n")
        self.pins[(instance, pin)] = index


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True, help="folder for the DEF and the changes file")
    parser.add_argument("--cluster", default="05", help="two-digit cluster number")
    parser.add_argument("--fault", choices=["none", "unlisted", "missing", "exhausted"], default="unlisted",
                        help="none: the changes file lists the reconnected spares; unlisted: it leaves out the flop; "
                             "missing: it also lists a spare that the layout does not hold; exhausted: it also lists "
                             "the cluster's other flop, so that the cluster keeps no free flop")
    args = parser.parse_args()

    with open(args.def_file) as source:
        text = source.read()
    prefix = f"spare_{args.cluster}_"
    inverter, flop = prefix + "inv_0", prefix + "flop_0"

    # the register nearest the cluster's flop, which gets the spare flop before it in its chain
    _, components = section(text, "COMPONENTS")
    places = {}
    registers = []
    for entry in components:
        fields = entry.split()
        place = PLACE.search(entry)
        if not place:
            continue
        places[fields[1]] = (int(place.group(1)), int(place.group(2)))
        if fields[2].startswith("SDFH") and not fields[1].startswith("spare_"):
            registers.append(fields[1])
    if flop not in places or inverter not in places:
        sys.exit(f"spare_reconnected: no {flop} or {inverter} in {args.def_file}")
    x, y = places[flop]
    register = min(registers, key=lambda name: abs(places[name][0] - x) + abs(places[name][1] - y))

    # the inverter reads the register's D net and drives the spare flop's D, whose QN then feeds the register's SI
    found, statements = section(text, "NETS")
    nets = Nets(statements)
    nets.move(inverter, "A", nets.net(register, "D"))
    nets.move(inverter, "Y", "eco_spare_inverted")
    nets.move(flop, "D", "eco_spare_inverted")
    nets.move(flop, "SI", nets.net(register, "SI"))
    nets.move(flop, "SE", nets.net(register, "SE"))
    nets.move(flop, "QN", "eco_scan_link")
    nets.move(register, "SI", "eco_scan_link")
    text = (text[:found.start()] + f"NETS {len(nets.statements)} ;\n" + "".join(nets.statements) + "END NETS\n"
            + text[found.end():])

    lines = [f"spare {inverter} INVx2_ASAP7_75t_L inversion of {register} D"]
    if args.fault != "unlisted":
        lines.append(f"spare {flop} SDFHx1_ASAP7_75t_L register, in the scan chain before {register}")
    if args.fault == "missing":
        lines.append(f"spare {prefix}nand2_2 NAND2x1_ASAP7_75t_L and of two terms")
    if args.fault == "exhausted":
        lines.append(f"spare {prefix}flop_1 SDFHx1_ASAP7_75t_L held for a second register")

    os.makedirs(args.output, exist_ok=True)
    with open(os.path.join(args.output, "13_final.def"), "w") as out:
        out.write(text)
    with open(os.path.join(args.output, "marker_eco.changes"), "w") as out:
        out.write("".join(line + "\n" for line in lines))
    print(f"spare_reconnected: {inverter} and {flop} reconnected at {register}, {args.fault}")


if __name__ == "__main__":
    main()
