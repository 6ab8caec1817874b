# Run as: openroad -python -no_init -no_splash -exit flow/scripts/unit_image.py DATABASE IMAGE.png HEIGHT_PX
# Draws every placed cell in the colour of the unit that holds it (the first part of its
# hierarchical name), hardened blocks and SRAMs in outline, and writes the unit of each
# colour to IMAGE.txt.
import re
import struct
import sys
import zlib

import numpy as np
import odb

database, image, height_px = sys.argv[1], sys.argv[2], int(sys.argv[3])

# COLOURS
# Distinct hues first; units beyond the palette share grey.
PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (255, 250, 200), (128, 0, 0),
    (170, 255, 195), (128, 128, 0), (255, 215, 180), (0, 0, 128), (255, 255, 255),
]
OTHER = (128, 128, 128)
BACKGROUND = (0, 0, 0)
OUTLINE = (255, 255, 255)

db = odb.dbDatabase.create()
if odb.read_db(db, database) is None:
    sys.exit(f"unit_image: cannot read {database}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = height_px / ((die.yMax() - die.yMin()) / dbu)
width_px = int(round((die.xMax() - die.xMin()) / dbu * scale))

# UNITS
# Filler, tap and antenna cells belong to no unit and are left out.
cells = []
blocks = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        blocks.append((inst.getName(), box))
        continue
    name = master.getName()
    if "fill" in name or "decap" in name or "tap" in name or "antenna" in name:
        continue
    path = inst.getName().replace("\\", "")
    match = re.match(r"(u_[A-Za-z0-9_]+?)[/.]", path)
    if match:
        unit = match.group(1)
    elif path.startswith(("clkbuf", "clkload", "tree_", "cts_")):
        unit = "clock tree"
    else:
        unit = "own logic"
    cells.append((unit, box))

area = {}
for unit, box in cells:
    area[unit] = area.get(unit, 0) + (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())
units = sorted(area, key=lambda u: -area[u])
colours = {unit: PALETTE[k] if k < len(PALETTE) else OTHER for k, unit in enumerate(units)}
index = {unit: k for k, unit in enumerate(units)}

# RASTER
# Each pixel takes the colour of the unit with the most cell area in it.
coverage = np.zeros((len(units), height_px, width_px), dtype=np.float32)


def pixels(box):
    x0 = (box.xMin() - die.xMin()) / dbu * scale
    x1 = (box.xMax() - die.xMin()) / dbu * scale
    y0 = (die.yMax() - box.yMax()) / dbu * scale
    y1 = (die.yMax() - box.yMin()) / dbu * scale
    return (max(0, int(x0)), min(width_px, int(x1) + 1), max(0, int(y0)), min(height_px, int(y1) + 1))


for unit, box in cells:
    x0, x1, y0, y1 = pixels(box)
    coverage[index[unit], y0:y1, x0:x1] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / max(1, (x1 - x0) * (y1 - y0))

picture = np.zeros((height_px, width_px, 3), dtype=np.uint8)
picture[:, :] = BACKGROUND
winner = coverage.argmax(axis=0)
filled = coverage.max(axis=0) > 0
for unit, k in index.items():
    picture[(winner == k) & filled] = colours[unit]

for name, box in blocks:
    x0, x1, y0, y1 = pixels(box)
    x1, y1 = max(x0, x1 - 1), max(y0, y1 - 1)
    for thickness in range(2):
        picture[min(y0 + thickness, height_px - 1), x0:x1] = OUTLINE
        picture[max(y1 - thickness, 0), x0:x1] = OUTLINE
        picture[y0:y1, min(x0 + thickness, width_px - 1)] = OUTLINE
        picture[y0:y1, max(x1 - thickness, 0)] = OUTLINE

# PNG
rows = b"".join(b"\x00" + picture[y].tobytes() for y in range(height_px))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(image, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    handle.write(chunk(b"IEND", b""))

legend = image.rsplit(".", 1)[0] + ".txt"
with open(legend, "w") as handle:
    handle.write(f"# {database}: {width_px} x {height_px} px, {1 / scale:.2f} um per pixel; written by flow/scripts/unit_image.py\n")
    handle.write("# unit, colour (RGB), cell area um2\n")
    for unit in units:
        handle.write(f"{unit}, {colours[unit]}, {area[unit] / dbu / dbu:.0f}\n")
    for name, _ in blocks:
        handle.write(f"{name}, outline, block\n")
print(f"unit_image: {image} {width_px} x {height_px}, {len(cells)} cells in {len(units)} units, {len(blocks)} blocks")
