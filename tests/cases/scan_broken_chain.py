#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_chains import Netlist, trace  # noqa: E402


def reconnect(text, instance, pin, net):
    name = instance if re.fullmatch(r"[A-Za-z_]\w*", instance) else "\\" + instance
    found = re.search(r"\s" + re.escape(name) + r"\s+\(", text)
    if not found:
        sys.exit(f"scan_broken_chain: no instance {instance}")
    start = found.start()
    end = text.index(";", start)
    statement = text[start:end]
    changed, count = re.subn(r"\.%s\(\s*[^()]*?\s*\)" % pin, f".{pin}({net})", statement)
    if count != 1:
        sys.exit(f"scan_broken_chain: {instance} has no single pin {pin}")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--fault", choices=["cut", "enable"], default="cut",
                        help="cut: the middle flop's scan input is tied low; enable: its scan enable is")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    flops, _ = trace(Netlist(text, "pgen"), args.chain)
    victim = flops[len(flops) // 2]
    text = reconnect(text, victim, "SI" if args.fault == "cut" else "SE", "1'b0")
    with open(args.output, "w") as out:
        out.write(text)
    print(f"scan_broken_chain: {args.fault} at flop {len(flops) // 2 + 1} of chain {args.chain}, {victim}")


if __name__ == "__main__":
    main()
