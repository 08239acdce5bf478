"""Fill boxes of the filled GDS on the routing layers, one line each: layer and corners in database units."""

import os
import sys

import klayout.db as db

build = os.environ.get("FLOW_BUILD", "build/flow")
source = sys.argv[1] if len(sys.argv) > 1 else os.path.join(build, "final.gds")
target = sys.argv[2] if len(sys.argv) > 2 else os.path.join(build, "fill_boxes.txt")

# the layers that the extraction knows, on the kit's filler datatype 22
layers = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1"}

layout = db.Layout()
layout.read(source)
top = layout.cell("xtc")
scale = int(round(layout.dbu * 1000))
counts = {}
with open(target, "w") as output:
    for number, name in layers.items():
        index = layout.find_layer(number, 22)
        if index is None:
            sys.exit(f"{source}: no fill on {name}")
        counts[name] = 0
        for shape in top.begin_shapes_rec(index).each():
            if not shape.shape().is_box():
                polygon = shape.shape().polygon.transformed(shape.trans())
                for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                    if not piece.is_box():
                        sys.exit(f"{source}: fill on {name} is not made of boxes")
                    box = piece.bbox()
                    output.write(f"{name} {box.left * scale} {box.bottom * scale} {box.right * scale} {box.top * scale}\n")
                    counts[name] += 1
                continue
            box = shape.shape().box.transformed(shape.trans())
            output.write(f"{name} {box.left * scale} {box.bottom * scale} {box.right * scale} {box.top * scale}\n")
            counts[name] += 1
for name, count in counts.items():
    print(f"{name:10s} {count:8d} fill boxes")
if not all(counts.values()):
    sys.exit("a routing layer has no fill")
