#!/usr/bin/env python3
"""Draws a placed layout from the shape list of picture.tcl: picture.py SHAPES PNG [WIDTH]."""
import struct
import sys
import zlib

COLOURS = {
    "dms_tap": (40, 60, 120),
    "fakeram_256x64": (30, 95, 60),
    "u_out_packer": (235, 140, 40),
    "u_regs": (170, 90, 200),
    "u_seam": (220, 60, 60),
    "u_sram": (110, 220, 120),
    "u_clock_root": (250, 230, 60),
    "u_reset": (250, 230, 60),
    "cell": (150, 150, 150),
    "region": (255, 255, 255),
    "background": (16, 16, 24),
}


def colour(kind, name):
    if kind != "cell":
        return COLOURS.get(kind, COLOURS["dms_tap"])
    for prefix in ("u_out_packer", "u_regs", "u_seam", "u_sram", "u_clock_root", "u_reset"):
        if name.startswith(prefix):
            return COLOURS[prefix]
    return COLOURS["cell"]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    shapes = [line.split() for line in open(sys.argv[1])]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
    die = [int(value) for value in shapes[0][2:]]
    scale = width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray(COLOURS["background"] * (width * height))

    def box(values, fill, outline_only=False):
        x0, y0, x1, y1 = (int(value) for value in values)
        left = max(0, int((x0 - die[0]) * scale))
        right = min(width - 1, max(left, int((x1 - die[0]) * scale) - 1))
        top = max(0, height - 1 - int((y1 - die[1]) * scale))
        bottom = min(height - 1, max(top, height - 1 - int((y0 - die[1]) * scale)))
        for row in range(top, bottom + 1):
            if outline_only and top < row < bottom:
                for column in (left, right):
                    pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(fill)
            else:
                pixels[(row * width + left) * 3:(row * width + right + 1) * 3] = bytes(fill) * (right - left + 1)

    # macros under the cells, region outlines on top
    for kind, name, *values in shapes[1:]:
        if kind not in ("cell", "region"):
            box(values, colour(kind, name))
    for kind, name, *values in shapes[1:]:
        if kind == "cell":
            box(values, colour(kind, name))
    for kind, name, *values in shapes[1:]:
        if kind == "region":
            box(values, COLOURS["region"], outline_only=True)
    write_png(sys.argv[2], width, height, pixels)


if __name__ == "__main__":
    main()
