#!/usr/bin/env python3
"""Placement picture of the ECO's layout: start cells grey, new or used spare cells red, free spare cells blue, macros
dark, from the DEF and the LEF sizes."""

import argparse
import fnmatch
import re
import struct
import zlib

COLOURS = {
    "empty": (255, 255, 255),
    "start": (190, 190, 190),
    "macro": (90, 90, 110),
    "new": (220, 30, 30),
    "spare": (30, 80, 220),
}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--new", nargs="+", required=True, help="name patterns of the new cells")
    parser.add_argument("--spare", nargs="+", required=True, help="name patterns of the spare cells")
    parser.add_argument("--new-size", type=int, default=2, help="least size of a new cell in pixels")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    scale = args.width / die_width
    height = int(round(die_height * scale))
    pixels = [[COLOURS["empty"] for _ in range(args.width)] for _ in range(height)]

    cells = []
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        name = name.replace("\\", "")
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if master not in sizes:
            raise SystemExit(f"eco_picture: no LEF size for {master}")
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.new):
            kind = "new"
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in args.spare):
            kind = "spare"
        elif master.startswith("fakeram"):
            kind = "macro"
        else:
            kind = "start"
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        cells.append((kind, int(x) / units, int(y) / units, cell_width, cell_height))

    # Marked cells are drawn last, new ones over spares, and at least two pixels wide (new ones
    # --new-size), so that each one shows.
    order = {"macro": 0, "start": 1, "spare": 2, "new": 3}
    counts = {}
    for kind, x, y, cell_width, cell_height in sorted(cells, key=lambda cell: order[cell[0]]):
        counts[kind] = counts.get(kind, 0) + 1
        least = {"new": args.new_size, "spare": 2}.get(kind, 0)
        x0 = int(x * scale)
        x1 = max(int((x + cell_width) * scale), x0 + least)
        y1 = height - int(y * scale)
        y0 = min(height - int((y + cell_height) * scale), y1 - least)
        for row in range(max(y0, 0), min(y1, height)):
            line = pixels[row]
            for column in range(max(x0, 0), min(x1, args.width)):
                line[column] = COLOURS[kind]
    write_png(args.out, args.width, height, [[value for pixel in row for value in pixel] for row in pixels])
    print("eco_picture: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
