#!/usr/bin/env python3
"""Density of the floorplan's regions in a placed DEF: the centre, the voice columns and the east band.

The regions follow from the template banks' places: the east band runs from the west side of the westmost bank
(its halo included) to the core's east edge over the whole core height; each voice column is the channel between
the two banks of a facing pair over the banks' height; the launch band is the part of the east band between the
north and south pairs; the centre is the core west of the east band. A region's density is the area of the
standard cells whose centres lie in it, taps included and fill and decap left out, over its free row area, which
is its area less the macros and their halos. The 5 um bins of each region give the share of its free area that
lies in bins above 85% and the density of its fullest tenth.
"""
import argparse
import re
import sys

BANK = re.compile(r"u_bank\.u_macro$")
LEFT_OUT = re.compile(r"^(FILLER|DECAP)")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            kind = re.search(r"CLASS (\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(int(x), int(y)) for x, y in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) ", text, re.M)]
    if not rows:
        raise ValueError(f"{path} holds no rows")
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"^\s+- (\S+) (\S+)(.*?);", section, re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        if not place:
            raise ValueError(f"{match.group(1)} is not placed in {path}")
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", match.group(3))
        cells.append((match.group(1), match.group(2), int(place.group(1)) / units, int(place.group(2)) / units,
                      place.group(3), [int(v) / units for v in halo.groups()] if halo else [0.0] * 4))
    if not cells:
        raise ValueError(f"{path} holds no components")
    return units, rows, cells


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF files with every master's size")
    parser.add_argument("--bin", type=float, default=5.0, help="bin edge in um")
    parser.add_argument("--full", type=float, default=0.85, help="bin density counted as full")
    parser.add_argument("--region", nargs=5, action="append", default=[], metavar=("NAME", "X0", "Y0", "X1", "Y1"),
                        help="a further region in um")
    args = parser.parse_args()

    try:
        sizes = read_lef_sizes(args.lef)
        units, rows, cells = read_def(args.def_file)
    except (OSError, ValueError, AttributeError) as problem:
        sys.exit(f"FAIL region density: {problem}")

    row_height = sorted({y for _, y in rows})[1] / units - sorted({y for _, y in rows})[0] / units
    core = [min(x for x, _ in rows) / units, min(y for _, y in rows) / units, None, None]
    top_row = max(y for _, y in rows) / units
    core[3] = top_row + row_height
    macros = []
    standard = []
    for name, master, x, y, orient, halo in cells:
        if master not in sizes:
            sys.exit(f"FAIL region density: no LEF size for {master}")
        width, height, kind = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if kind == "BLOCK":
            macros.append((name, box, (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])))
        elif not LEFT_OUT.match(master):
            standard.append((name, box))
    # the core's east edge is that of the longest row
    row_ends = re.findall(r"^ROW \S+ \S+ (\d+) \d+ \S+ DO (\d+) BY 1 STEP (\d+)", open(args.def_file).read(), re.M)
    if not row_ends:
        sys.exit("FAIL region density: no row with a site count")
    core[2] = max((int(x) + int(count) * int(step)) / units for x, count, step in row_ends)
    banks = [m for m in macros if BANK.search(m[0])]
    if len(banks) != 4:
        sys.exit(f"FAIL region density: {len(banks)} template banks found, not 4")
    middle = (core[1] + core[3]) / 2
    north = sorted([b for b in banks if b[1][1] > middle], key=lambda b: b[1][0])
    south = sorted([b for b in banks if b[1][1] <= middle], key=lambda b: b[1][0])
    east_west = min(b[2][0] for b in banks)
    regions = {
        "centre": (core[0], core[1], east_west, core[3]),
        "east band": (east_west, core[1], core[2], core[3]),
        "voice column north": (north[0][2][2], north[0][1][1], north[1][2][0], north[0][1][3]),
        "voice column south": (south[0][2][2], south[0][1][1], south[1][2][0], south[0][1][3]),
        "launch band": (east_west, max(b[2][3] for b in south), core[2], min(b[2][1] for b in north)),
    }
    for name, *corners in args.region:
        regions[name] = tuple(float(value) for value in corners)
    print(f"core {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f} um, {len(standard)} standard cells, "
          f"{len(macros)} macros")
    for region, box in regions.items():
        area = (box[2] - box[0]) * (box[3] - box[1])
        blocked = sum(overlap(box, m[2]) for m in macros)
        free = area - blocked
        used = 0.0
        for _, cell in standard:
            cx, cy = (cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2
            if box[0] <= cx < box[2] and box[1] <= cy < box[3]:
                used += (cell[2] - cell[0]) * (cell[3] - cell[1])
        # bins
        bins = []
        x = box[0]
        while x < box[2] - 1e-6:
            y = box[1]
            while y < box[3] - 1e-6:
                bin_box = (x, y, min(x + args.bin, box[2]), min(y + args.bin, box[3]))
                bin_free = (bin_box[2] - bin_box[0]) * (bin_box[3] - bin_box[1]) - sum(overlap(bin_box, m[2]) for m in macros)
                if bin_free > 0.25 * args.bin * args.bin:
                    bins.append([bin_box, bin_free, 0.0])
                y += args.bin
            x += args.bin
        for _, cell in standard:
            cx, cy = (cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2
            for entry in bins:
                bin_box = entry[0]
                if bin_box[0] <= cx < bin_box[2] and bin_box[1] <= cy < bin_box[3]:
                    entry[2] += (cell[2] - cell[0]) * (cell[3] - cell[1])
                    break
        densities = sorted((entry[2] / entry[1], entry[1]) for entry in bins)
        full_area = sum(free_area for density, free_area in densities if density > args.full)
        tenth = densities[-max(1, len(densities) // 10):]
        tenth_density = sum(d * a for d, a in tenth) / sum(a for _, a in tenth) if tenth else 0.0
        print(f"{region:20s} {box[2] - box[0]:6.1f} x {box[3] - box[1]:6.1f} um, free {free:8.1f} um2, "
              f"cells {used:8.1f} um2, density {100 * used / free if free else 0:5.1f} %, "
              f"bins over {100 * args.full:.0f} %: {100 * full_area / free if free else 0:4.1f} % of the free area, "
              f"fullest tenth {100 * tenth_density:5.1f} %")


if __name__ == "__main__":
    main()
