#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_chains import Netlist  # noqa: E402
from scan_broken_chain import reconnect  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--port", default="cfg_ack")
    parser.add_argument("--register", default=r"u_cfg\.held_wdata\[\d+\]\$_DFF_P_",
                        help="a register without reset, by name")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    netlist = Netlist(text, "pgen")

    # the port buffer of the output now reads the register instead of its own logic
    drivers = [name for name, pin in netlist.loads.get(args.port, []) if pin == "Y"]
    registers = sorted(name for name in netlist.instances if re.fullmatch(args.register, name))
    if len(drivers) != 1 or not registers:
        sys.exit(f"four_state_unreset_output: {len(drivers)} drivers of {args.port}, {len(registers)} registers")
    state = netlist.net(registers[0], "QN")
    text = reconnect(text, drivers[0], "A", "\\" + state + " " if not re.fullmatch(r"[A-Za-z_]\w*", state) else state)
    with open(args.output, "w") as out:
        out.write(text)
    print(f"four_state_unreset_output: {args.port} now follows {registers[0]}")


if __name__ == "__main__":
    main()
