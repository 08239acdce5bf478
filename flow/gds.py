"""Stream the routed block to GDS from its DEF, with the kit's layer map and cell layouts."""

import os
import sys

import klayout.db as db

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
build = os.environ.get("FLOW_BUILD", "build/flow")
design = "xtc"
source = sys.argv[1] if len(sys.argv) > 1 else os.path.join(build, "final.def")
target = sys.argv[2] if len(sys.argv) > 2 else os.path.join(build, "final_unfilled.gds")

srams = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
lefs = [f"{kit}/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", f"{kit}/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
lefs += [f"{kit}/libs.ref/sg13g2_sram/lef/{name}.lef" for name in srams]
layouts = [f"{kit}/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
layouts += [f"{kit}/libs.ref/sg13g2_sram/gds/{name}.gds" for name in srams]

# DEF with absolute LEF paths
# Pins go to datatype 2 and their labels to datatype 25, as the layer map says and the LVS deck reads.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = f"{kit}/libs.tech/klayout/tech/sg13g2.map"
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_pins = True
config.produce_labels = True
config.produce_lef_pins = True
config.produce_obstructions = False
config.produce_blockages = False
config.produce_cell_outlines = False
config.produce_regions = False

layout = db.Layout()
layout.read(source, options)
top = layout.cell(design)

# cell views from the kit
# The DEF reader makes an abstract of every cell from its LEF. We empty those (keeping the vias it
# builds) and read the kit's layouts over them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in layouts:
    layout.read(path)

flat = db.Layout()
flat.dbu = layout.dbu
block = flat.create_cell(design)
block.copy_tree(top)

# Some SRAM leaf cells are empty in the kit's own layout, so only cells placed in the block count.
empty = [flat.cell(index).name for index in block.each_child_cell() if flat.cell(index).is_empty()]
orphans = [cell.name for cell in flat.each_cell() if cell.cell_index() != block.cell_index() and cell.parent_cells() == 0]
if empty or orphans:
    print(f"cells without layout: {empty[:10]}, orphans: {orphans[:10]}")
    sys.exit(1)

flat.write(target)
print(f"wrote {target}: {sum(1 for _ in flat.each_cell())} cells")
