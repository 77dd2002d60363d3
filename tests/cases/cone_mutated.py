#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from register_cones import CheckError, Design, read_liberty  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--register", default="g_voice[2].u_voice.product_ii[15]")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.lib)
        design = Design("candidate", args.netlist, "pgen", cells, "scan_en")
        if args.register not in design.registers:
            raise CheckError(f"no register {args.register}")
        gates, _ = design.cone([design.registers[args.register]])
    except CheckError as problem:
        sys.exit(f"cone_mutated: {problem}")

    # the AND2 nearest the register in the order of the search, swapped for the OR2 of the same drive and Vt
    victim = None
    for name in gates:
        master = design.master(name)
        if master.startswith("AND2x") and master.replace("AND2x", "OR2x", 1) in cells:
            victim = name
            break
    if victim is None:
        sys.exit(f"cone_mutated: the cone of {args.register} holds no AND2 with an OR2 twin")
    master = design.master(victim)
    swapped = master.replace("AND2x", "OR2x", 1)

    with open(args.netlist) as source:
        text = source.read()
    name = victim if re.fullmatch(r"[A-Za-z_]\w*", victim) else "\\" + victim + " "
    text, count = re.subn(r"(?m)^(\s*)" + re.escape(master) + r"(\s+)" + re.escape(name),
                          lambda found: found.group(1) + swapped + found.group(2) + name, text)
    if count != 1:
        sys.exit(f"cone_mutated: {victim} is instantiated {count} times")
    with open(args.output, "w") as out:
        out.write(text)
    print(f"cone_mutated: {victim} in the cone of {args.register} changed from {master} to {swapped}, "
          f"{len(gates)} cells in the cone")


if __name__ == "__main__":
    main()
