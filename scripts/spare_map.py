#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

MACRO = re.compile(r"^fake(ram|regfile)")
COLOURS = {
    "background": (0, 0, 0),
    "core": (40, 40, 40),
    "cell": (110, 110, 110),
    "decap": (40, 90, 150),
    "macro": (190, 230, 140),
    "reach": (250, 200, 60),
    "spare": (250, 80, 60),
}


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS")
    cells = []
    for match in re.finditer(r"^\s+- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", text[start:end], re.M):
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        cells.append((name, master, x, y))
    if not cells:
        raise ValueError(f"{path} holds no components")
    return units, die, cells


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF files with the cells' and macros' sizes")
    parser.add_argument("--reach", type=float, default=25.0, help="Manhattan reach drawn around each cluster, um")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        units, die, cells = read_def(args.def_file)
        sizes = macro_sizes(args.lef)
    except (OSError, ValueError, AttributeError) as problem:
        print(f"FAIL spare map: {problem}")
        sys.exit(1)

    scale = args.scale / units
    width = int(die[2] * scale) + 1
    height = int(die[3] * scale) + 1
    pixels = bytearray(COLOURS["background"] * (width * height))

    def paint(x0, y0, x1, y1, colour):
        left, right = max(0, int(x0 * scale)), min(width - 1, int(x1 * scale))
        bottom, top = max(0, int(y0 * scale)), min(height - 1, int(y1 * scale))
        for y in range(bottom, top + 1):
            row = (height - 1 - y) * width
            for x in range(left, right + 1):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    # clusters: their cells' extent
    clusters = {}
    for name, master, x, y in cells:
        match = re.match(r"spare_(\d+)_", name)
        if match:
            box = clusters.setdefault(match.group(1), [x, y, x, y])
            box[0], box[1] = min(box[0], x), min(box[1], y)
            box[2], box[3] = max(box[2], x), max(box[3], y)
    if not clusters:
        print(f"FAIL spare map: no spare cells in {args.def_file}")
        sys.exit(1)

    # cells and decap, macros, then each cluster's reach as the outline of its Manhattan circle, and the clusters
    for name, master, x, y in cells:
        if MACRO.match(master):
            width_um, height_um = sizes.get(master, (0.0, 0.0))
            if not width_um:
                print(f"FAIL spare map: no size for macro {master}; give its LEF")
                sys.exit(1)
            paint(x, y, x + width_um * units, y + height_um * units, COLOURS["macro"])
        elif not name.startswith("spare_") and not master.startswith(("FILLER", "TAPCELL")):
            colour = COLOURS["decap"] if master.startswith("DECAP") else COLOURS["cell"]
            paint(x, y, x + 0.2 * units, y + 0.27 * units, colour)
    reach = args.reach * units
    for left, bottom, right, top in clusters.values():
        centre_x, centre_y = (left + right) / 2, (bottom + top) / 2
        for row in range(max(0, int((centre_y - reach) * scale)), min(height, int((centre_y + reach) * scale) + 1)):
            span = reach - abs(row / scale - centre_y)
            if span >= 0:
                for x in (centre_x - span, centre_x + span):
                    paint(x, row / scale, x, row / scale, COLOURS["reach"])
    for left, bottom, right, top in clusters.values():
        paint(left - units, bottom - units, right + units, top + units, COLOURS["spare"])

    write_png(args.output, width, height, pixels)
    print(f"PASS spare map: {len(clusters)} clusters drawn with a reach of {args.reach:g} um into {args.output}")


if __name__ == "__main__":
    main()
