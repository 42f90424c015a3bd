"""Local placement density of the core in bins, as a PNG heat map and a table.

Usage: openroad -python density_map.py ODB PNG [BIN_UM]
The engine column (east of the buffer bank, west of the egress strip) is
summarized on its own, since the round loop closes there.
"""
import struct
import sys
import zlib

import odb

odb_path, png_path = sys.argv[1:3]
bin_um = float(sys.argv[3]) if len(sys.argv) > 3 else 5.0

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
x0, y0 = core.xMin() / dbu, core.yMin() / dbu
x1, y1 = core.xMax() / dbu, core.yMax() / dbu
columns = int((x1 - x0) / bin_um + 0.999)
rows = int((y1 - y0) / bin_um + 0.999)

# Standard-cell area and macro cover by bin
cell_area = [[0.0] * columns for _ in range(rows)]
macro_cover = [[0.0] * columns for _ in range(rows)]
macros = []


def spread(grid, box_x0, box_y0, box_x1, box_y1):
    first_column = max(0, int((box_x0 - x0) / bin_um))
    last_column = min(columns - 1, int((box_x1 - x0) / bin_um))
    first_row = max(0, int((box_y0 - y0) / bin_um))
    last_row = min(rows - 1, int((box_y1 - y0) / bin_um))
    for row in range(first_row, last_row + 1):
        for column in range(first_column, last_column + 1):
            left = max(box_x0, x0 + column * bin_um)
            right = min(box_x1, x0 + (column + 1) * bin_um)
            bottom = max(box_y0, y0 + row * bin_um)
            top = min(box_y1, y0 + (row + 1) * bin_um)
            if right > left and top > bottom:
                grid[row][column] += (right - left) * (top - bottom)


for inst in block.getInsts():
    master = inst.getMaster()
    if master.isFiller():
        continue
    box = inst.getBBox()
    bx0, by0, bx1, by1 = box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu
    if master.isBlock():
        macros.append((bx0, by0, bx1, by1))
        spread(macro_cover, bx0, by0, bx1, by1)
    else:
        spread(cell_area, bx0, by0, bx1, by1)

# Density over the free area of each bin
density = [[None] * columns for _ in range(rows)]
for row in range(rows):
    for column in range(columns):
        free = bin_um * bin_um - macro_cover[row][column]
        if free > 0.25 * bin_um * bin_um:
            density[row][column] = cell_area[row][column] / free

# Engine column: east of the easternmost buffer-bank macro, west of the FIFOs
bank = [m for m in macros if (m[3] - m[1]) > 80.0]
fifos = [m for m in macros if (m[2] - m[0]) < 10.0]
engine_x0 = max(m[2] for m in bank) if bank else x0
engine_x1 = min(m[0] for m in fifos) if fifos else x1
engine_values = []
for row in range(rows):
    for column in range(columns):
        centre = x0 + (column + 0.5) * bin_um
        if engine_x0 <= centre <= engine_x1 and density[row][column] is not None:
            engine_values.append(density[row][column])
engine_values.sort()
if engine_values:
    mean = sum(engine_values) / len(engine_values)
    high = engine_values[int(0.95 * (len(engine_values) - 1))]
    print(f"engine column x {engine_x0:.1f} to {engine_x1:.1f} um: {len(engine_values)} bins of {bin_um} um, "
          f"mean density {100 * mean:.1f}%, 95th percentile {100 * high:.1f}%, peak {100 * engine_values[-1]:.1f}%")
else:
    print("engine column: no bins found")
    sys.exit(1)

# Heat map: blue (empty) to red (full), grey for macros, 4 pixels a micron
scale = 4
width = int((x1 - x0) * scale)
height = int((y1 - y0) * scale)
pixels = bytearray()
for y in range(height):
    pixels.append(0)
    row = min(rows - 1, int((height - 1 - y) / scale / bin_um))
    for x in range(width):
        column = min(columns - 1, int(x / scale / bin_um))
        value = density[row][column]
        px = x0 + x / scale
        py = y0 + (height - 1 - y) / scale
        inside_macro = any(m[0] <= px <= m[2] and m[1] <= py <= m[3] for m in macros)
        if inside_macro or value is None:
            pixels += bytes((160, 160, 160))
        else:
            level = max(0.0, min(1.0, value))
            pixels += bytes((int(255 * level), int(64 * (1 - abs(2 * level - 1))), int(255 * (1 - level))))
        on_edge = abs(px - engine_x0) < 0.3 or abs(px - engine_x1) < 0.3
        if on_edge:
            pixels[-3:] = bytes((0, 0, 0))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(png_path, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(bytes(pixels), 9)))
    handle.write(chunk(b"IEND", b""))
print(f"density map: {png_path}")
