#!/usr/bin/env python3
"""Writes a design file whose bench is a patched copy, at a chosen clk_core period."""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--bench", required=True, help="patched copy of the bench file that the design names")
    parser.add_argument("--period", type=float, required=True, help="clk_core period in ns")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    name = os.path.basename(args.bench)
    files = design["bench"]["files"]
    matches = [index for index, path in enumerate(files) if os.path.basename(path) == name]
    if len(matches) != 1:
        sys.exit(f"{args.design} names {len(matches)} bench files called {name}")
    if not os.path.isfile(args.bench):
        sys.exit(f"no bench at {args.bench}")
    files[matches[0]] = args.bench

    core = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(core) != 1 or design["clocks"][0] is not core[0]:
        sys.exit(f"{args.design} does not name clk_core as its first clock")
    core[0]["period_ns"] = args.period
    core[0]["target_ns"] = args.period

    with open(args.output, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
