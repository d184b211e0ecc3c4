#!/usr/bin/env python3
"""Congestion map of a global route as a PNG: congestion_map.py REPORT DEF OUT.png LEF..."""
import re
import struct
import sys
import zlib


def read_macros(lef_files):
    sizes = {}
    for name in lef_files:
        text = open(name).read()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            if re.search(r"CLASS\s+BLOCK", body):
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
                sizes[macro] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(name, sizes):
    text = open(name).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    blocks = []
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for master, x, y in re.findall(r"-\s+\S+\s+(\S+).*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)", section):
        if master in sizes:
            width, height = sizes[master]
            blocks.append((float(x) / units, float(y) / units, width, height))
    return die, blocks


def read_report(name):
    cells = []
    text = open(name).read()
    pattern = (r"violation type: (\w+) congestion.*?congestion:(\d+)\s*\n\s*bbox = "
               r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    for kind, over, x1, y1, x2, y2 in re.findall(pattern, text, re.S):
        cells.append((kind, int(over), float(x1), float(y1), float(x2), float(y2)))
    return cells


def write_png(name, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(name, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        out.write(chunk(b"IEND", b""))


def main():
    report, def_file, out = sys.argv[1:4]
    die, blocks = read_def(def_file, read_macros(sys.argv[4:]))
    scale = 1.0
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([255] * width * height * 3)

    def paint(x, y, colour):
        column = int((x - die[0]) * scale)
        row = height - 1 - int((y - die[1]) * scale)
        if 0 <= column < width and 0 <= row < height:
            at = (row * width + column) * 3
            pixels[at:at + 3] = bytes(colour)

    # macros in grey, their outlines darker
    for x, y, w, h in blocks:
        for i in range(int(w * scale)):
            for j in range(int(h * scale)):
                edge = i in (0, int(w * scale) - 1) or j in (0, int(h * scale) - 1)
                paint(x + i / scale, y + j / scale, (90, 90, 90) if edge else (225, 225, 225))

    # over-used gcells: horizontal in red, vertical in blue, darker the more tracks over
    cells = read_report(report)
    for kind, over, x1, y1, x2, y2 in cells:
        shade = max(0, 220 - 40 * over)
        colour = (255, shade, shade) if kind == "Horizontal" else (shade, shade, 255)
        x = x1
        while x < max(x2, x1 + 1 / scale):
            y = y1
            while y < max(y2, y1 + 1 / scale):
                paint(x, y, colour)
                y += 1 / scale
            x += 1 / scale
    write_png(out, width, height, pixels)
    total = sum(cell[1] for cell in cells)
    print(f"congestion map: {len(cells)} gcells over capacity by {total} tracks in all")


if __name__ == "__main__":
    main()
