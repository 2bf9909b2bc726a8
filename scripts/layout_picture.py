"""Draws the placed instances as a PNG: macros blue, scan flops red, other cells green, taps grey."""

import struct
import sys
import zlib

PIXELS_PER_UM = 4
DBU_PER_UM = 1000
COLOURS = {"tap": (180, 180, 180), "cell": (60, 160, 60), "flop": (200, 60, 60), "macro": (120, 120, 200)}


def read_boxes(path):
    rows = [line.split() for line in open(path)]
    die = [int(value) for value in rows[0][1:]]
    boxes = [(row[0], [int(value) for value in row[1:]]) for row in rows[1:]]
    return die, boxes


def to_pixel(dbu):
    return dbu * PIXELS_PER_UM // DBU_PER_UM


def draw(die, boxes):
    width = to_pixel(die[2] - die[0]) + 1
    height = to_pixel(die[3] - die[1]) + 1
    image = [[(255, 255, 255)] * width for _ in range(height)]
    # Macros last, so that nothing hides them.
    for kind in COLOURS:
        for box_kind, (x0, y0, x1, y1) in boxes:
            if box_kind != kind:
                continue
            left, right = to_pixel(x0 - die[0]), max(to_pixel(x0 - die[0]) + 1, to_pixel(x1 - die[0]))
            bottom, top = to_pixel(y0 - die[1]), max(to_pixel(y0 - die[1]) + 1, to_pixel(y1 - die[1]))
            for y in range(bottom, min(top, height)):
                row = image[height - 1 - y]
                for x in range(left, min(right, width)):
                    row[x] = COLOURS[kind]
    return width, height, image


def write_png(path, width, height, image):
    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    raw = b"".join(b"\0" + bytes(channel for pixel in row for channel in pixel) for row in image)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


if __name__ == "__main__":
    die, boxes = read_boxes(sys.argv[1])
    write_png(sys.argv[2], *draw(die, boxes))
