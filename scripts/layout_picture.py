import os
import struct
import zlib

import odb

WIDTH = 1200
UNITS = {
    "u_control": (230, 200, 60),
    "u_line_store": (90, 170, 250),
    "u_statistics": (80, 210, 120),
    "u_regression": (240, 120, 60),
    "u_coef_store": (200, 110, 230),
    "u_reconstruct": (250, 240, 240),
}
OTHER = (150, 150, 150)
MACRO = (120, 60, 70)
HARD = (70, 70, 70)
SOFT = (45, 45, 60)
PORT = (255, 255, 0)
NEW = (255, 40, 40)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


db = odb.dbDatabase.create()
odb.read_db(db, os.environ["PICTURE_ODB"])
block = db.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1
pixels = bytearray(WIDTH * height * 3)


def box_pixels(box):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(WIDTH - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = max(0, int((die.yMax() - box.yMax()) * scale))
    y1 = min(height - 1, int((die.yMax() - box.yMin()) * scale))
    return x0, x1, y0, y1


def fill(box, colour, stripes=False):
    x0, x1, y0, y1 = box_pixels(box)
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            if stripes and (x + y) % 6:
                continue
            pixels[(y * WIDTH + x) * 3:(y * WIDTH + x) * 3 + 3] = bytes(colour)


# Cell area of each unit in each pixel
area = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    box = inst.getBBox()
    x = int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale)
    y = int((die.yMax() - (box.yMin() + box.yMax()) / 2) * scale)
    unit = inst.getName().split(".")[0]
    key = unit if unit in UNITS else None
    cell = area.setdefault((x, y), {})
    cell[key] = cell.get(key, 0) + (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())

pixel_area = (1 / scale) ** 2
for (x, y), units in area.items():
    if not (0 <= x < WIDTH and 0 <= y < height):
        continue
    unit = max(units, key=units.get)
    density = min(1.0, sum(units.values()) / pixel_area)
    colour = UNITS.get(unit, OTHER)
    shade = 0.35 + 0.65 * density
    pixels[(y * WIDTH + x) * 3:(y * WIDTH + x) * 3 + 3] = bytes(int(c * shade) for c in colour)

for blockage in block.getBlockages():
    fill(blockage.getBBox(), SOFT if blockage.isSoft() else HARD, stripes=True)
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), MACRO)
for port in block.getBTerms():
    if port.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in port.getBPins():
        for shape in pin.getBoxes():
            x0, x1, y0, y1 = box_pixels(shape)
            for y in range(max(0, y0 - 2), min(height, y1 + 3)):
                for x in range(max(0, x0 - 2), min(WIDTH, x1 + 3)):
                    pixels[(y * WIDTH + x) * 3:(y * WIDTH + x) * 3 + 3] = bytes(PORT)

# Cells that are not in a start database's list, such as an ECO's, on top
if os.environ.get("PICTURE_BASE"):
    with open(os.environ["PICTURE_BASE"]) as listing:
        base = {line.rstrip("\n").split("\t")[0] for line in listing if line.strip()}
    marked = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if inst.getName() in base or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        x0, x1, y0, y1 = box_pixels(inst.getBBox())
        x = (x0 + x1) // 2
        y = (y0 + y1) // 2
        for row in range(max(0, y - 1), min(height, y + 2)):
            for column in range(max(0, x - 1), min(WIDTH, x + 2)):
                pixels[(row * WIDTH + column) * 3:(row * WIDTH + column) * 3 + 3] = bytes(NEW)
        marked += 1
    print("cells marked as new:", marked)

write_png(os.environ["PICTURE_PNG"], WIDTH, height, pixels)
print("layout picture", os.environ["PICTURE_PNG"], WIDTH, "x", height)
