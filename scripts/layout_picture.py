#!/usr/bin/env python3
# Layout picture from the boxes that layout_dump.tcl writes
import struct
import sys
import zlib

dump, out = sys.argv[1], sys.argv[2]
congestion = sys.argv[3] if len(sys.argv) > 3 else None
width = 880
rows = [line.split() for line in open(dump)]
die_x, die_y = int(rows[0][1]), int(rows[0][2])
scale = width / die_x
height = int(die_y * scale)
image = [[(255, 255, 255)] * width for _ in range(height)]
density = [[0.0] * width for _ in range(height)]


def fill(x0, y0, x1, y1, colour):
    left, right = int(x0 * scale), max(int(x0 * scale) + 1, int(x1 * scale))
    bottom, top = int(y0 * scale), max(int(y0 * scale) + 1, int(y1 * scale))
    for y in range(max(0, bottom), min(height, top)):
        for x in range(max(0, left), min(width, right)):
            image[height - 1 - y][x] = colour


# Shade each pixel by the cell area placed in it
print(f"layout_picture: {len(rows) - 1} boxes from {dump}")
for row in rows[1:]:
    if row[0] == "cell":
        x0, y0, x1, y1 = (int(v) for v in row[1:5])
        cx, cy = int((x0 + x1) / 2 * scale), int((y0 + y1) / 2 * scale)
        if 0 <= cx < width and 0 <= cy < height:
            density[cy][cx] += (x1 - x0) * (y1 - y0)
pixel_area = (1 / scale) ** 2
for y in range(height):
    for x in range(width):
        share = min(1.0, density[y][x] / pixel_area)
        if share > 0:
            image[height - 1 - y][x] = (int(255 - 215 * share), int(255 - 150 * share), int(255 - 60 * share))

# Draw macros, the keep-out hatch and the signal pins
for row in rows[1:]:
    if row[0] == "macro":
        fill(*(int(v) for v in row[1:5]), (215, 140, 60))
keepout = int(300000 * scale)
for y in range(keepout):
    for x in range(width - keepout, width):
        if (x + y) % 8 == 0:
            image[y][x] = (200, 30, 30)
for row in rows[1:]:
    if row[0] == "pin":
        x0, y0, x1, y1 = (int(v) for v in row[1:5])
        if x1 - x0 < 20000 and y1 - y0 < 20000:
            fill(x0 - 4000, y0 - 4000, x1 + 4000, y1 + 4000, (20, 20, 20))

# Mark global-route overflow in red, darker where it is larger
if congestion:
    import re
    text = open(congestion).read()
    boxes = re.findall(r"overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if not boxes and "violation type" in text:
        sys.exit(f"layout_picture: error: no overflow box understood in {congestion}")
    total = 0
    for overflow, x0, y0, x1, y1 in boxes:
        total += int(overflow)
        shade = max(0, 200 - 40 * int(overflow))
        fill(float(x0) * 1000, float(y0) * 1000, float(x1) * 1000, float(y1) * 1000, (230, shade // 4, shade // 4))
    print(f"layout_picture: {len(boxes)} overflow boxes, {total} tracks over, from {congestion}")

# Write the PNG
raw = b"".join(b"\x00" + bytes(c for pixel in line for c in pixel) for line in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
open(out, "wb").write(png)
print(f"layout_picture: wrote {out}, {width} x {height}")
