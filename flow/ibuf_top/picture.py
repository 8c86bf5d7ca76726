#!/usr/bin/env python3
import struct
import sys
import zlib

SCALE = 2.0    # pixels per um
COLOURS = {
    "die": (255, 255, 255),
    "ibuf_port": (200, 200, 200),
    "fakeram_256x128": (70, 90, 160),
    "u_packer": (220, 40, 40),
    "u_xbar": (240, 150, 30),
    "u_bank": (40, 160, 60),
    "u_regs": (150, 60, 190),
    "u_apb": (230, 60, 200),
    "u_passthru": (30, 180, 200),
    "u_slot_out": (200, 190, 0),
    "other": (90, 90, 90),
}


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: picture.py BOXES PNG")
    boxes = []
    die = None
    for line in open(sys.argv[1]):
        kind, x0, y0, x1, y1 = line.split()
        box = tuple(float(value) for value in (x0, y0, x1, y1))
        if kind == "die":
            die = box
        else:
            boxes.append((kind, box))
    width = int(die[2] * SCALE) + 1
    height = int(die[3] * SCALE) + 1
    pixels = [bytearray(COLOURS["die"] * width) for _ in range(height)]

    # Macros first, then cells, so cells beside a macro stay visible.
    boxes.sort(key=lambda item: item[0] not in ("ibuf_port", "fakeram_256x128"))
    for kind, (x0, y0, x1, y1) in boxes:
        colour = COLOURS.get(kind, COLOURS["other"])
        left = int(x0 * SCALE)
        right = max(left + 1, int(x1 * SCALE))
        for row in range(int(y0 * SCALE), max(int(y0 * SCALE) + 1, int(y1 * SCALE))):
            line = pixels[height - 1 - min(row, height - 1)]
            line[3 * left:3 * right] = bytes(colour) * (right - left)
    write_png(sys.argv[2], width, height, pixels)


if __name__ == "__main__":
    main()
