#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as kdb

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP|fakeram|fakeregfile)")
COMPONENT = re.compile(r"^(\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) (\S+) ;)$", re.M)
WIRE = re.compile(r"^(\s*(?:\+ ROUTED|NEW) M\d+ \( (-?\d+) (-?\d+) \) \( )(\*|-?\d+) (\*|-?\d+)( \)\s*)$")


def moved_cell(text, gds, cell, shift, out_def, out_gds):
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    victim = None
    for found in COMPONENT.finditer(text):
        name, master = found.group(2), found.group(3)
        if name == cell or (not cell and not PHYSICAL.match(master)):
            victim = found
            break
    if victim is None:
        sys.exit(f"metal_fix_bad_inputs: no component {cell or 'of a logic cell'} to move")
    x, y = int(victim.group(4)), int(victim.group(5))
    moved = f"{victim.group(1)}{x + shift} {y}{victim.group(6)}"
    with open(out_def, "w") as out:
        out.write(text[:victim.start()] + moved + text[victim.end():])

    # the same instance in the GDS, whose boundary shape has the DEF location as its lower left corner
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cells()[0]
    boundary = layout.find_layer(100, 0)
    if boundary is None:
        sys.exit(f"metal_fix_bad_inputs: no boundary layer 100/0 in {gds}")
    origin = kdb.DPoint(x / units, y / units)
    probe = kdb.DBox(origin, origin).enlarged(0.001, 0.001)
    matches = [instance for instance in top.each_overlapping_inst(probe) if instance.cell.name == victim.group(3)
               and (instance.dcplx_trans * instance.cell.dbbox(boundary)).p1.distance(origin) < 1e-4]
    if len(matches) != 1:
        sys.exit(f"metal_fix_bad_inputs: {len(matches)} instances of {victim.group(3)} at {origin} in {gds}")
    matches[0].transform(kdb.DTrans(shift / units, 0.0))
    layout.write(out_gds)
    return f"{victim.group(2)} ({victim.group(3)}) moved from ({x} {y}) by {shift} units in x"


def rerouted_clock(text, net, out_def):
    if net:
        start = text.find(f"\n    - {net} ")
    else:
        clocked = re.search(r"^    - (\S+) [^;]*?\( u_out\.launch_\S+ CLK \)[^;]*?\+ USE CLOCK", text, re.M)
        start = clocked.start() - 1 if clocked else -1
    if start < 0:
        sys.exit(f"metal_fix_bad_inputs: no clock net {net or 'on the launch registers'}")
    end = text.index(";\n", start)
    lines = text[start:end].split("\n")
    name = lines[1].split()[1]
    for number, line in enumerate(lines):
        wire = WIRE.match(line)
        if not wire:
            continue
        x1, y1 = int(wire.group(2)), int(wire.group(3))
        x2 = x1 if wire.group(4) == "*" else int(wire.group(4))
        y2 = y1 if wire.group(5) == "*" else int(wire.group(5))
        # the far end goes 36 units further, which keeps every connection
        if y2 == y1 and x2 != x1:
            x2 += 36 if x2 > x1 else -36
        elif x2 == x1 and y2 != y1:
            y2 += 36 if y2 > y1 else -36
        else:
            continue
        ends = ("*" if wire.group(4) == "*" else str(x2), "*" if wire.group(5) == "*" else str(y2))
        lines[number] = f"{wire.group(1)}{ends[0]} {ends[1]}{wire.group(6)}"
        with open(out_def, "w") as out:
            out.write(text[:start] + "\n".join(lines) + text[end:])
        return f"clock net {name}: wire {line.strip()} made 36 units longer"
    sys.exit(f"metal_fix_bad_inputs: clock net {name} has no straight wire")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the ECO")
    parser.add_argument("--gds", required=True, help="its GDS")
    parser.add_argument("--output", required=True, help="folder for the bad layouts")
    parser.add_argument("--cell", help="component to move; by default the first logic cell of the DEF")
    parser.add_argument("--shift", type=int, default=54, help="DEF units in x, one placement site by default")
    parser.add_argument("--net", help="clock net to reroute; by default the one on the launch registers' clock pins")
    args = parser.parse_args()

    with open(args.def_file) as source:
        text = source.read()
    os.makedirs(args.output, exist_ok=True)
    moved = moved_cell(text, args.gds, args.cell, args.shift, os.path.join(args.output, "moved_cell.def"),
                       os.path.join(args.output, "moved_cell.gds"))
    print(f"metal_fix_bad_inputs: moved_cell.def and .gds, {moved}")
    rerouted = rerouted_clock(text, args.net, os.path.join(args.output, "clock_rerouted.def"))
    print(f"metal_fix_bad_inputs: clock_rerouted.def, {rerouted}")


if __name__ == "__main__":
    main()
