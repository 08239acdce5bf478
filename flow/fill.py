"""Density fill of the streamed block, as plain boxes in its top cell on the kit's filler datatype 22."""

import multiprocessing
import os
import sys

import klayout.db as db

build = os.environ.get("FLOW_BUILD", "build/flow")
source = sys.argv[1] if len(sys.argv) > 1 else os.path.join(build, "final_unfilled.gds")
target = sys.argv[2] if len(sys.argv) > 2 else os.path.join(build, "final.gds")
threads = int(os.environ.get("NUM_THREADS", "8"))
tile_um = 100.0

# Metal fill keeps 0.42 um from drawn metal. Metal1, Metal4 and Metal5 take squares from the largest
# down, each size in what the larger ones left, on a block-wide 5 um grid whose gaps hold the tile
# edges. Layer: (spacing, sizes).
metals = {8: (0.6, (4.4, 2.0, 1.0)), 50: (1.0, (4.0, 2.0, 1.0)), 67: (1.0, (4.0, 2.0, 1.0))}

# The routing leaves Metal2 and Metal3 only narrow gaps between the wires, where squares stopped at 26%
# and 30% against the 35% global minimum. They take the whole free area instead, cut by 0.42 um lanes
# on the same 5 um grid into pieces no wider than 5 um, with every part under 1 um wide removed.
open_metals = (10, 30)
lane = 0.42

# Clearance of the top metal fill to drawn metal and to the die edge, since the chip may draw up to the
# outline. The block draws no TopMetal2, but the kit's 25% minimum (TM2.c) holds for the block alone,
# so TopMetal2 gets fill. The chip's TopMetal2 lands on the supply pins at the north and south edges,
# and the fill keeps 5 um (TM2.bR) from those pin rows.
top_metals = {126: 3.0, 134: 5.0}
names = {1: "Activ", 5: "GatPoly", 8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
         126: "TopMetal1", 134: "TopMetal2"}

layout = None
top = None


def load():
    global layout, top
    layout = db.Layout()
    layout.read(source)
    top = layout.cell("xtc")


def um(value):
    return int(round(value / layout.dbu))


def shapes_in(number, datatype, box):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)


def grid(box, width, height, step_x, step_y, offset=(0.0, 0.0)):
    """Boxes on the block-wide grid that lie wholly in a tile."""
    found = db.Region()
    w, h, sx, sy = um(width), um(height), um(step_x), um(step_y)
    ox, oy = um(offset[0]), um(offset[1])
    x0 = ox + -(-(box.left - ox) // sx) * sx
    y0 = oy + -(-(box.bottom - oy) // sy) * sy
    for y in range(y0, box.top - h + 1, sy):
        for x in range(x0, box.right - w + 1, sx):
            found.insert(db.Box(x, y, x + w, y + h))
    return found


def fill_tile(bounds):
    left, bottom, right, top_edge, core = bounds
    box = db.Box(left, bottom, right, top_edge)
    area = db.Region(box) & db.Region(db.Box(*core))
    result = {}
    if area.is_empty():
        return result, {}

    # Cells and macros of the neighbouring tiles count too, since their layers reach into this one.
    near = box.enlarged(um(5), um(5))
    macros = db.Region()
    cells = db.Region()
    for instance in top.each_overlapping_inst(near):
        name = instance.cell.name
        if name.startswith("RM_IHPSG13"):
            macros.insert(instance.bbox())
        elif not name.startswith("VIA"):
            cells.insert(instance.bbox())

    # Every fill shape stays half its spacing inside the tile, so shapes of two tiles never come
    # closer than the spacing.
    for number, (spacing, sizes) in metals.items():
        keep_out = (shapes_in(number, 0, near) + shapes_in(number, 2, near)).sized(um(0.42))
        if number != 67:
            keep_out += macros.sized(um(1.0))
        half = um(spacing / 2)
        free = (area & db.Region(box.enlarged(-half, -half))) - keep_out
        placed = db.Region()
        for size in sizes:
            squares = grid(box, size, size, size + spacing, size + spacing, (spacing / 2, spacing / 2)).inside(free)
            placed += squares
            free -= squares.sized(um(spacing))
        result[number] = placed

    # Metal2 and Metal3 from the free area
    lanes = db.Region()
    pitch, width = um(5.0), um(lane) // 2
    for x in range(near.left - near.left % pitch, near.right + 1, pitch):
        lanes.insert(db.Box(x - width, near.bottom, x + width, near.top))
    for y in range(near.bottom - near.bottom % pitch, near.top + 1, pitch):
        lanes.insert(db.Box(near.left, y - width, near.right, y + width))
    for number in open_metals:
        keep_out = (shapes_in(number, 0, near) + shapes_in(number, 2, near)).sized(um(0.42)) + macros.sized(um(1.0))
        half = um(lane / 2)
        free = (area & db.Region(box.enlarged(-half, -half))) - keep_out - lanes
        pieces = free.sized(-um(0.5)).sized(um(0.5))

        # A stepped piece can still be narrower than 1 um across a corner, or closer than the lane to
        # itself or a neighbour there, so such pieces are dropped.
        faults = pieces.width_check(um(1.0)).polygons(1) + pieces.space_check(um(lane)).polygons(1)
        pieces = pieces.not_interacting(faults)
        result[number] = pieces.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)

    # top metals
    die = top.bbox()
    landing = db.Region()
    for pin in shapes_in(126, 2, die).each():
        landing.insert(db.Box(die.left, pin.bbox().bottom, die.right, pin.bbox().top))
    for number, clearance in top_metals.items():
        keep_out = (shapes_in(number, 0, near) + shapes_in(number, 2, near)).sized(um(clearance))
        if number == 134:
            keep_out += landing.sized(um(clearance))
        inner = db.Region(die.enlarged(-um(clearance), -um(clearance)))
        result[number] = grid(box, 5.0, 10.0, 8.05, 13.05).inside((area & inner) - keep_out)

    # Activ and GatPoly only outside cells and macros, clear of their outlines by 1.1 um, so no fill
    # meets a well edge or a transistor
    outside = area - (cells + macros).sized(um(1.1))
    activ = grid(box, 3.4, 3.4, 5.0, 5.0).inside(outside)
    result[1] = activ
    result[5] = grid(box, 5.0, 1.4, 10.0, 2.5).inside(outside - activ.sized(um(1.1)))

    covered = {}
    for number in names:
        drawn = shapes_in(number, 0, box) + result.get(number, db.Region())
        covered[number] = drawn.merged().area()
    boxes = {number: [(b.left, b.bottom, b.right, b.top) for b in (p.bbox() for p in region.each())]
             for number, region in result.items()}
    return boxes, covered


def main():
    load()
    die = top.bbox()
    core = die.enlarged(-um(1.0), -um(1.0))
    step = um(tile_um)
    tiles = [(x, y, min(x + step, die.right), min(y + step, die.top), (core.left, core.bottom, core.right, core.top))
             for y in range(die.bottom, die.top, step) for x in range(die.left, die.right, step)]
    with multiprocessing.Pool(threads, initializer=load) as pool:
        results = pool.map(fill_tile, tiles, chunksize=4)

    totals = {number: 0 for number in names}
    for boxes, covered in results:
        for number, items in boxes.items():
            shapes = top.shapes(layout.layer(number, 22))
            for item in items:
                shapes.insert(db.Box(*item))
        for number, area in covered.items():
            totals[number] += area
    layout.write(target)

    for number, name in names.items():
        print(f"{name:10s} density {100.0 * totals[number] / die.area():5.1f}%")
    print(f"wrote {target}")


if __name__ == "__main__":
    main()
