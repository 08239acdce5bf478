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

# Metal fill keeps 0.42 um from drawn metal, in squares from the largest down, each size in what the
# larger ones left. The rows leave little room for Metal1, so the open ground around the macros must
# carry it to the 35% global minimum, with a closer spacing and a middle size. Metal2 is near the 60%
# global maximum once routed, so it keeps the wider spacing. Layer: (spacing, sizes).
metals = {8: (0.6, (4.4, 2.0, 1.0)), 10: (1.0, (4.0, 1.0)), 30: (1.0, (4.0, 1.0)), 50: (1.0, (4.0, 1.0)),
          67: (1.0, (4.0, 1.0))}
top_metals = (126, 134)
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
    """Boxes on the block-wide grid that lie wholly in a tile, so tiles meet without conflicts."""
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

    macros = db.Region()
    cells = db.Region()
    for instance in top.each_overlapping_inst(box):
        name = instance.cell.name
        if name.startswith("RM_IHPSG13"):
            macros.insert(instance.bbox())
        elif not name.startswith("VIA"):
            cells.insert(instance.bbox())

    for number, (spacing, sizes) in metals.items():
        keep_out = (shapes_in(number, 0, box.enlarged(um(5), um(5))) + shapes_in(number, 2, box.enlarged(um(5), um(5)))).sized(um(0.42))
        if number != 67:
            keep_out += macros.sized(um(1.0))
        free = area - keep_out
        placed = db.Region()
        for size in sizes:
            squares = grid(box, size, size, size + spacing, size + spacing).inside(free)
            placed += squares
            free -= squares.sized(um(spacing))
        result[number] = placed

    for number in top_metals:
        keep_out = (shapes_in(number, 0, box.enlarged(um(5), um(5))) + shapes_in(number, 2, box.enlarged(um(5), um(5)))).sized(um(3.0))
        result[number] = grid(box, 5.0, 10.0, 8.05, 13.05).inside(area - keep_out)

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
