"""Draws a placed or routed database as a PNG, cells coloured by the unit
that holds them and macros in grey, for the run records.
usage: python3 scripts/layout_picture.py DUMP OUT.png WIDTH
DUMP comes from scripts/layout_dump.tcl."""

import struct
import sys
import zlib

dump, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

palette = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
    (140, 86, 75), (227, 119, 194), (188, 189, 34), (23, 190, 207), (255, 187, 120),
    (152, 223, 138), (255, 152, 150), (197, 176, 213), (196, 156, 148), (158, 218, 229),
    (90, 90, 30), (30, 60, 120), (120, 30, 60), (60, 120, 30), (230, 200, 40),
]
units = {}
boxes = []
for line in open(dump):
    fields = line.split()
    if fields[0] == "die":
        x0, y0, x1, y1 = map(int, fields[1:])
        continue
    name, kind = fields[1], fields[2]
    box = tuple(map(int, fields[3:]))
    if kind == "macro":
        colour = (150, 150, 150)
    elif kind in ("CORE_WELLTAP", "CORE_SPACER", "CORE_TIEHIGH", "CORE_TIELOW", "ENDCAP_PRE", "ENDCAP_POST"):
        colour = (225, 225, 225)
    else:
        # one colour for every copy of a unit: monitor[3].u_ser_monitor/...
        unit = name.split("/")[0].split(".")[-1] if "/" in name else "top"
        colour = units.setdefault(unit, palette[len(units) % len(palette)])
    boxes.append((kind == "macro", box, colour))

scale = width / (x1 - x0)
height = max(1, int((y1 - y0) * scale))
pixels = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]


def fill(box, colour, outline):
    left = int((box[0] - x0) * scale)
    right = max(left + 1, int((box[2] - x0) * scale))
    top = height - int((box[3] - y0) * scale)
    bottom = max(top + 1, height - int((box[1] - y0) * scale))
    for row in range(max(0, top), min(height, bottom)):
        for column in range(max(0, left), min(width, right)):
            edge = outline and (row in (top, bottom - 1) or column in (left, right - 1))
            pixels[row][3 * column:3 * column + 3] = bytes((60, 60, 60) if edge else colour)


for is_macro, box, colour in sorted(boxes, key=lambda item: item[0]):
    fill(box, colour, is_macro)

raw = b"".join(b"\x00" + bytes(row) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(picture, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))

for unit, colour in units.items():
    print(f"{unit} #{colour[0]:02x}{colour[1]:02x}{colour[2]:02x}")
