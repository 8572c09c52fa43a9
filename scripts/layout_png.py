# ============================================================================
# layout_png.py : small floorplan picture of a placed database
# ============================================================================
# openroad -python -no_init -no_splash -exit scripts/layout_png.py IN.odb OUT.png [--straps M6]
import argparse
import os
import struct
import sys
import zlib

import numpy
import odb

parser = argparse.ArgumentParser(prog="layout_png.py")
parser.add_argument("database")
parser.add_argument("picture")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--straps", nargs="*", default=[])
arguments = parser.parse_args(sys.argv[1:])

# ---------------------------------------------------------------- colours
WHITE       = numpy.array([255, 255, 255], dtype=float)
CELL_COLOUR = numpy.array([ 70, 140,  70], dtype=float)
MACRO_FILL  = numpy.array([ 52,  94, 150], dtype=float)
MACRO_EDGE  = numpy.array([ 24,  48,  84], dtype=float)
STRAP       = numpy.array([200,  80,  70], dtype=float)
STRAP_ALPHA = 0.15
CORE_EDGE   = numpy.array([170, 170, 170], dtype=float)
DIE_EDGE    = numpy.array([  0,   0,   0], dtype=float)

# ---------------------------------------------------------------- database
if not os.path.isfile(arguments.database):
    sys.exit(f"layout_png.py: no database at {arguments.database}")
database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    sys.exit(f"layout_png.py: {arguments.database} holds no block")
block = chip.getBlock()
micron = block.getDbUnitsPerMicron()

die = block.getDieArea()
die_width = die.xMax() - die.xMin()
die_height = die.yMax() - die.yMin()
margin = 6
scale = (arguments.width - 2 * margin) / die_width
width = arguments.width
height = int(round(die_height * scale)) + 2 * margin


def to_pixels(x_min, y_min, x_max, y_max):
    """Database box to pixel columns and rows, image rows counted from the top."""
    left = margin + (x_min - die.xMin()) * scale
    right = margin + (x_max - die.xMin()) * scale
    top = height - margin - (y_max - die.yMin()) * scale
    bottom = height - margin - (y_min - die.yMin()) * scale
    return left, top, right, bottom


def pixel_span(low, high, limit):
    """Cover at least one pixel, so thin shapes stay visible."""
    first = int(numpy.floor(low))
    last = max(first + 1, int(numpy.ceil(high)))
    return max(first, 0), min(last, limit)


def outline(image, box, colour, thickness=1):
    left, top, right, bottom = (int(round(value)) for value in box)
    right = min(right, width - 1)
    bottom = min(bottom, height - 1)
    image[top:top + thickness, left:right + 1] = colour
    image[bottom - thickness + 1:bottom + 1, left:right + 1] = colour
    image[top:bottom + 1, left:left + thickness] = colour
    image[top:bottom + 1, right - thickness + 1:right + 1] = colour


# ---------------------------------------------------------------- instances
# Tap and end cells are left out of the texture, because their even columns
# across empty rows read as straps at this scale.
PHYSICAL_ONLY = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}

macros = []
cell_x = []
cell_y = []
cell_area = []
for instance in block.getInsts():
    box = instance.getBBox()
    master = instance.getMaster()
    if master.isBlock():
        macros.append(to_pixels(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        continue
    if master.getType() in PHYSICAL_ONLY:
        continue
    cell_x.append((box.xMin() + box.xMax()) / 2)
    cell_y.append((box.yMin() + box.yMax()) / 2)
    cell_area.append(box.getDX() * box.getDY())

# ---------------------------------------------------------------- cell density
# Cell area is binned at each cell's centre, then averaged over a window about
# 2 um wide, because single cells are narrower than a pixel and would alias.
density = numpy.zeros((height, width))
if cell_area:
    columns = numpy.clip((margin + (numpy.array(cell_x) - die.xMin()) * scale).astype(int), 0, width - 1)
    rows = numpy.clip((height - margin - (numpy.array(cell_y) - die.yMin()) * scale).astype(int), 0, height - 1)
    numpy.add.at(density, (rows, columns), numpy.array(cell_area, dtype=float))

window = max(3, int(round(2.0 * micron * scale)) | 1)
padded = numpy.pad(density, window // 2)
summed = padded.cumsum(0).cumsum(1)
summed = numpy.pad(summed, ((1, 0), (1, 0)))
local = (summed[window:, window:] - summed[:-window, window:]
         - summed[window:, :-window] + summed[:-window, :-window])
utilization = numpy.clip(local / (window * window / (scale * scale)), 0.0, 1.0)

# Eight shade levels keep the file small
levels = 8
shade = numpy.ceil(utilization * levels) / levels
shade = 0.25 + 0.75 * shade
shade[utilization <= 0.0] = 0.0
image = WHITE + (CELL_COLOUR - WHITE) * shade[..., None]

core = block.getCoreArea()
outline(image, to_pixels(core.xMin(), core.yMin(), core.xMax(), core.yMax()), CORE_EDGE)

# ---------------------------------------------------------------- straps
# Each strap is drawn one pixel wide whatever its real width, and under the
# macros, so that the grid pitch shows without hiding the floorplan.
wanted = set(arguments.straps)
strap_mask = numpy.zeros((height, width), dtype=bool)
for net in block.getNets():
    if not net.isSpecial():
        continue
    for special_wire in net.getSWires():
        for wire in special_wire.getWires():
            if wire.isVia() or wire.getTechLayer().getName() not in wanted:
                continue
            left, top, right, bottom = to_pixels(wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax())
            if right - left < bottom - top:
                centre = int((left + right) / 2)
                first_row, last_row = pixel_span(top, bottom, height)
                strap_mask[first_row:last_row, centre] = True
            else:
                centre = int((top + bottom) / 2)
                first_column, last_column = pixel_span(left, right, width)
                strap_mask[centre, first_column:last_column] = True
image[strap_mask] = image[strap_mask] * (1 - STRAP_ALPHA) + STRAP * STRAP_ALPHA

# ---------------------------------------------------------------- macros
# Each block is drawn one pixel inside its outline, so that abutted macros
# stay apart.
for left, top, right, bottom in macros:
    left, top, right, bottom = left + 1, top + 1, right - 1, bottom - 1
    first_column, last_column = pixel_span(left, right, width)
    first_row, last_row = pixel_span(top, bottom, height)
    image[first_row:last_row, first_column:last_column] = MACRO_FILL
    outline(image, (left, top, right, bottom), MACRO_EDGE)

outline(image, to_pixels(die.xMin(), die.yMin(), die.xMax(), die.yMax()), DIE_EDGE, 2)

# ---------------------------------------------------------------- PNG
pixels = numpy.clip(numpy.round(image), 0, 255).astype(numpy.uint8)
raw = numpy.hstack([numpy.zeros((height, 1), dtype=numpy.uint8), pixels.reshape(height, width * 3)])


def chunk(kind, payload):
    body = kind + payload
    return struct.pack(">I", len(payload)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
os.makedirs(os.path.dirname(os.path.abspath(arguments.picture)), exist_ok=True)
with open(arguments.picture, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", header))
    stream.write(chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)))
    stream.write(chunk(b"IEND", b""))

print(f"layout_png.py: {arguments.picture} {width}x{height}, "
      f"{len(cell_area)} cells, {len(macros)} macros")
