import sys
import time

import pya

# klayout -zz -r fill.py -rd input=SEALED.gds -rd output=FILLED.gds

# fill patterns by layer
# A pattern is a set of boxes on the filler datatype, laid on a pitch from an
# offset and kept at a space from what its layer must avoid. Later patterns
# of a layer fill what the earlier ones leave. Metal1 and Metal2 start with
# denser squares, since cell pins and vertical routes leave them the least
# room in the core. Activ and GatPoly share one pattern, so that each poly
# bar stands in a gap beside an Activ square.
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
METAL_SPACE = 0.43
MIN_WIDTH = 1.0
PIECE_PITCH = 4.55
TRACK_PITCH = {"x": 0.48, "y": 0.42}
PATTERNS = [
    ("feol", 1.6, (5.2, 5.2), (0.0, 0.0),
     [(ACTIV_FILL, (0.0, 0.0, 3.6, 3.6)), (GATPOLY_FILL, (4.0, 0.0, 4.8, 3.6)),
      (GATPOLY_FILL, (0.4, 4.0, 3.2, 4.8))]),
]
METALS = [(8, "x", 4.5), (10, "y", 4.5), (30, "x", 3.0), (50, "y", 3.0), (67, "x", 3.0)]
for number, direction, square in METALS:
    square_pitch = square + (0.45 if square > 4.0 else 1.2)
    layer = [((number, 22), (0.0, 0.0, square, square))]
    PATTERNS.append(((number, 0), METAL_SPACE, (square_pitch, square_pitch), (0.0, 0.0), layer))
    # A strip fits between routes only in a gap of four free tracks, centred
    # between the middle two, so the strips take four passes on the track
    # grid, one for each half-track phase.
    across = "x" if direction == "y" else "y"
    track = TRACK_PITCH[across]
    for phase in range(4):
        start = track * phase + track / 2 - 0.5
        if direction == "y":
            strip, pitch, offset = (0.0, 0.0, 1.0, 3.0), (4 * track, 3.45), (start, 0.0)
        else:
            strip, pitch, offset = (0.0, 0.0, 3.0, 1.0), (3.45, 4 * track), (0.0, start)
        PATTERNS.append(((number, 0), METAL_SPACE, pitch, offset, [((number, 22), strip)]))
    PATTERNS.append(((number, 0), METAL_SPACE, (1.45, 1.45), (0.0, 0.0), [((number, 22), (0.0, 0.0, 1.0, 1.0))]))

# A metal-only change refills the metal layers given in layers (GDS layer
# numbers, such as 8,10) and copies the fill of every other layer from the
# filled GDS given in keep. The fill is drawn on fixed pitches in fixed
# tiles, so a refilled layer differs only near the changed wires.
refilled = {int(number) for number in globals().get("layers", "").split(",") if number}
if refilled:
    PATTERNS = [pattern for pattern in PATTERNS if pattern[0] != "feol" and pattern[0][0] in refilled]

# Active area, poly, contacts, implants, wells and blocks. A cell that has
# any of them keeps Activ and GatPoly fill off its whole outline.
FEOL_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)]
EDGE_SEAL = (39, 0)
SEAL_MARGIN = 5.0
TILE = 400.0
TILE_MARGIN = 0.5

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
started = time.time()


def um(value):
    return int(round(value / dbu))


# fill area inside the seal ring
seal = pya.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
if seal.is_empty():
    print("fill: no seal ring (EdgeSeal) in the layout")
    sys.exit(1)
inside = seal.holes().sized(-um(SEAL_MARGIN))
frame = inside.bbox()
print(f"fill: {top.name}, filling inside {frame.to_dtype(dbu)}")

# Macros and pads hold many shapes, so they stand for their outline: a
# macro on each layer that it uses, a pad on every layer, since no fill may
# lie under a bond pad. Standard cells and vias are read shape by shape.
feol_indexes = [layout.find_layer(*spec) for spec in FEOL_LAYERS]
feol_indexes = [index for index in feol_indexes if index is not None]
macros = set()
pads = set()
feol_cells = set()
for cell in layout.each_cell():
    if cell.name.startswith("RM_"):
        macros.add(cell.cell_index())
    if cell.name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
        pads.add(cell.cell_index())
    if cell.name != "sealring" and any(not cell.bbox_per_layer(index).empty() for index in feol_indexes):
        feol_cells.add(cell.cell_index())


def avoided(spec, window):
    """Shapes in the window that fill of one layer must keep clear of."""
    region = pya.Region()
    index = None if spec == "feol" else layout.find_layer(*spec)
    for instance in top.each_overlapping_inst(window):
        cell = instance.cell_index
        if cell in pads or (spec == "feol" and cell in feol_cells):
            region.insert(instance.bbox())
        elif cell in macros and index is not None:
            box = instance.bbox(index)
            if not box.empty():
                region.insert(box)
    if index is not None:
        shapes = pya.RecursiveShapeIterator(layout, top, index, window, True)
        shapes.unselect_cells(list(macros | pads))
        region.insert(shapes)
    return region.merged()


# one cell for each pattern, placed in a scratch cell and flattened at the end
scratch = layout.create_cell("fill_scratch")
pattern_cells = []
for number, (spec, space, pitch, offset, boxes) in enumerate(PATTERNS):
    cell = layout.create_cell(f"fill_pattern_{number}")
    footprint = pya.Box()
    for layer, (left, bottom, right, top_edge) in boxes:
        box = pya.Box(um(left), um(bottom), um(right), um(top_edge))
        cell.shapes(layout.layer(*layer)).insert(box)
        footprint += box
    pattern_cells.append((cell, footprint))

# fill tile by tile
# Keep-outs are read with a border, so a tile knows what stands just outside
# it. Fill keeps half a space from the tile's edge, since the tile beside it
# does not see its boxes.
tile = um(TILE)
for y in range(frame.bottom, frame.top, tile):
    for x in range(frame.left, frame.right, tile):
        window = pya.Box(x, y, min(x + tile, frame.right), min(y + tile, frame.top))
        reach = window.enlarged(um(10.0), um(10.0))
        room = inside & pya.Region(window.enlarged(-um(TILE_MARGIN), -um(TILE_MARGIN)))
        pieces = pya.Region(window)
        for line in range(window.left - window.left % um(PIECE_PITCH), window.right, um(PIECE_PITCH)):
            pieces -= pya.Region(pya.Box(line - um(METAL_SPACE), window.bottom, line, window.top))
        for line in range(window.bottom - window.bottom % um(PIECE_PITCH), window.top, um(PIECE_PITCH)):
            pieces -= pya.Region(pya.Box(window.left, line - um(METAL_SPACE), window.right, line))
        blocked = {}
        free = None
        for number, (spec, space, pitch, offset, boxes) in enumerate(PATTERNS):
            if number == 0 or PATTERNS[number - 1][0] != spec:
                if spec not in blocked:
                    blocked[spec] = avoided(spec, reach)
                free = room - blocked[spec].sized(um(space))
            cell, footprint = pattern_cells[number]
            # the parts left beside placed boxes and the polygons that took none
            parts = pya.Region()
            untouched = pya.Region()
            scratch.fill_region(free, cell.cell_index(), footprint, pya.Vector(um(pitch[0]), 0),
                                pya.Vector(0, um(pitch[1])), pya.Point(um(offset[0]), um(offset[1])), parts,
                                pya.Vector(um(space), um(space)), untouched)
            free = parts + untouched
            last = number + 1 == len(PATTERNS) or PATTERNS[number + 1][0] != spec
            # What the patterns leave is cut into pieces on a 4.55 um grid, and
            # each piece at least the fill width across is kept as a rectangle,
            # the widest one that it splits into. Cutting off the narrow parts
            # can leave two pieces too close to each other, and those are
            # dropped.
            if last and spec != "feol":
                rest = ((free & pieces).sized(-um(MIN_WIDTH / 2)).sized(um(MIN_WIDTH / 2)) & pieces).merged()
                kept = rest.rectangles()
                for polygon in rest.non_rectangles().each():
                    parts = [part.bbox() for part in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids)]
                    kept.insert(max(parts, key=lambda box: min(box.width(), box.height())))
                kept = kept.with_bbox_min(um(MIN_WIDTH), None)
                faults = kept.space_check(um(space)).polygons(1)
                scratch.shapes(layout.layer(spec[0], 22)).insert(kept.not_interacting(faults))
    print(f"fill: rows up to {(y + tile) * dbu:.0f} um done, {time.time() - started:.0f} s")

# flatten the fill into the top cell
layers = sorted({layer for *_, boxes in PATTERNS for layer, _ in boxes})
for layer in layers:
    index = layout.layer(*layer)
    shapes = pya.Region(scratch.begin_shapes_rec(index))
    top.shapes(index).insert(shapes)
    print(f"fill: {layer[0]}/{layer[1]} {shapes.count()} boxes, {shapes.area() * dbu * dbu:.0f} um2")
layout.delete_cell(scratch.cell_index())
for cell, _ in pattern_cells:
    layout.delete_cell(cell.cell_index())

# fill of the other layers, unchanged
if globals().get("keep"):
    kept = pya.Layout()
    kept.read(keep)
    for index in kept.layer_indexes():
        info = kept.get_info(index)
        if info.datatype != 22 or info.layer in refilled:
            continue
        shapes = kept.top_cell().shapes(index)
        top.shapes(layout.layer(info.layer, 22)).insert(shapes)
        print(f"fill: {info.layer}/22 {shapes.size()} boxes kept from {keep}")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"fill: written {output} in {time.time() - started:.0f} s")
