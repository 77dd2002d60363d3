#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_chains import Netlist, trace  # noqa: E402

LINK = "eco_scan_link"


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def statement(text, instance):
    found = re.search(r"\s" + re.escape(escaped(instance)) + r"\s+\(", text)
    if not found:
        sys.exit(f"scan_spare_inserted: no instance {instance}")
    return found.start(), text.index(";", found.start())


def connection(text, instance, pin):
    start, end = statement(text, instance)
    found = re.search(r"\.%s\(\s*([^()]*?)\s*\)" % pin, text[start:end])
    if not found:
        sys.exit(f"scan_spare_inserted: {instance} has no pin {pin}")
    return found.group(1)


def connect(text, instance, pin, net):
    start, end = statement(text, instance)
    changed, count = re.subn(r"\.%s\(\s*[^()]*?\s*\)" % pin, lambda _: f".{pin}({net})", text[start:end])
    if count == 0:
        changed = re.sub(r"\)\s*$", lambda _: f",\n    .{pin}({net}))", text[start:end])
    elif count > 1:
        sys.exit(f"scan_spare_inserted: {instance} has more than one pin {pin}")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True, help="folder for the netlist and the changes file")
    parser.add_argument("--spare", default="spare_05_flop_0")
    parser.add_argument("--chains", type=int, default=6, help="number of clk_core chains, which come first")
    parser.add_argument("--fault", choices=["none", "unlisted", "elsewhere", "enable"], default="unlisted",
                        help="none: the changes file matches; unlisted: it has no scan line; elsewhere: it names "
                             "the next link of the chain; enable: the inserted flop keeps SE on its tie")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    netlist = Netlist(text, "pgen")
    if args.spare not in netlist.instances:
        sys.exit(f"scan_spare_inserted: no spare flop {args.spare}")
    master = netlist.master(args.spare)
    clock = netlist.net(args.spare, "CLK")

    # the middle link of a chain whose next flop hangs on the spare's clock leaf
    links = []
    for index in range(args.chains):
        flops, _ = trace(netlist, index)
        links += [(index, flops, position) for position in range(len(flops) - 2)
                  if netlist.net(flops[position + 1], "CLK") == clock]
    if not links:
        sys.exit(f"scan_spare_inserted: no chain flop on {clock}, the clock of {args.spare}")
    chain, flops, position = links[len(links) // 2]
    after, before, following = flops[position:position + 3]

    # SI and SE off the tie, QN to the next flop's SI
    text = connect(text, args.spare, "SI", connection(text, before, "SI"))
    if args.fault != "enable":
        text = connect(text, args.spare, "SE", connection(text, before, "SE"))
    text = connect(text, args.spare, "QN", LINK)
    text = connect(text, before, "SI", LINK)
    text = re.sub(r"^( *wire )", f" wire {LINK};\n\\1", text, count=1, flags=re.M)

    lines = [f"spare {args.spare} {master} register, inserted into scan chain {chain}"]
    if args.fault in ("none", "enable"):
        lines.append(f"scan {chain} {args.spare} {def_name(after)} {def_name(before)}")
    elif args.fault == "elsewhere":
        lines.append(f"scan {chain} {args.spare} {def_name(before)} {def_name(following)}")

    os.makedirs(args.output, exist_ok=True)
    with open(os.path.join(args.output, "13_final.v"), "w") as out:
        out.write(text)
    with open(os.path.join(args.output, "marker_eco.changes"), "w") as out:
        out.write("".join(line + "\n" for line in lines))
    print(f"scan_spare_inserted: {args.spare} between flops {position + 1} and {position + 2} of chain {chain} "
          f"({after} and {before}), {args.fault}")


if __name__ == "__main__":
    main()
