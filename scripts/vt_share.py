#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import Netlist  # noqa: E402

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fake(ram|regfile)\w*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="pgen")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        with open(args.netlist) as text:
            netlist = Netlist(text.read(), args.top)
    except (OSError, ValueError, IndexError) as problem:
        print(f"FAIL vt share: {problem}")
        sys.exit(1)

    # logic cells by flavour; macros and physical-only cells do not count
    flavours = {}
    for name, (master, _) in netlist.instances.items():
        if master == "assign" or MACRO.match(master) or PHYSICAL_ONLY.match(master):
            continue
        match = STANDARD_CELL.match(master)
        if not match:
            print(f"FAIL vt share: {name} is a {master}, which is neither a standard cell nor a macro")
            sys.exit(1)
        flavours[match.group(1)] = flavours.get(match.group(1), 0) + 1

    cells = sum(flavours.values())
    if cells == 0:
        print("FAIL vt share: the netlist holds no standard cells")
        sys.exit(1)
    share = 100.0 * flavours.get("SL", 0) / cells
    mix = ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items()))
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} vt share: SLVT {share:.1f} % of {cells} cells (at most {args.limit:g} %; {mix})")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
