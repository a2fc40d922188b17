#!/usr/bin/env python3
"""Small PNG of the top: partitions, SRAMs, keep-out, cells by unit and clock nets."""
import argparse
import struct
import sys
import zlib

import numpy as np

COLOURS = {
    "partition": (150, 150, 150), "sram": (40, 60, 140), "blockage": (235, 235, 235),
    "u_engine": (230, 120, 40), "u_buffer": (60, 170, 80), "u_waveform": (170, 80, 190),
    "u_regs": (40, 170, 200), "u_sample_io": (220, 200, 40), "u_clkgen": (0, 0, 0),
    "u_agg_rx": (120, 200, 120), "other": (200, 180, 160), "clock": (200, 0, 0),
}

parser = argparse.ArgumentParser()
parser.add_argument("--dump", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=700)
args = parser.parse_args()

boxes = []
lines = []
die = None
with open(args.dump) as stream:
    for text in stream:
        words = text.split()
        if words[0] == "die":
            die = list(map(int, words[1:5]))
        elif words[0] == "blockage":
            boxes.append(("blockage", *map(int, words[1:5])))
        elif words[0] == "inst":
            kind = words[1] if words[1] in COLOURS else "other"
            boxes.append((kind, *map(int, words[2:6])))
        elif words[0] == "clock":
            lines.append(tuple(map(int, words[1:5])))
        else:
            sys.exit(f"unit_picture: unknown line {text.strip()}")
if die is None or not boxes:
    sys.exit("unit_picture: no die or no instances in the dump")

scale = args.width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
image = np.full((height, args.width + 1, 3), 255, np.uint8)


def pixel(x, y):
    return int((x - die[0]) * scale), height - 1 - int((y - die[1]) * scale)


order = ["blockage", "partition", "sram"]
for kind, x0, y0, x1, y1 in sorted(boxes, key=lambda box: order.index(box[0]) if box[0] in order else 3):
    left, top = pixel(x0, y1)
    right, bottom = pixel(x1, y0)
    image[max(top, 0):bottom + 1, max(left, 0):right + 1] = COLOURS[kind]
for x0, y0, x1, y1 in lines:
    # an L from the driver to the load, across first
    a = pixel(x0, y0)
    b = pixel(x1, y1)
    row = a[1]
    image[row, min(a[0], b[0]):max(a[0], b[0]) + 1] = COLOURS["clock"]
    column = b[0]
    image[min(a[1], b[1]):max(a[1], b[1]) + 1, column] = COLOURS["clock"]

raw = b"".join(b"\x00" + image[row].tobytes() for row in range(image.shape[0]))


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


with open(args.out, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
