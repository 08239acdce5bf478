# Layout picture for the README: cells and macros of a placed or routed DEF, without wires
import os
import sys

import klayout.db as db
import klayout.lay as lay

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
def_file, png_file = sys.argv[1], sys.argv[2]

# views
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef", kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
config.lef_files += [kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_%s_c2_bm_bist.lef" % size for size in ("64x64", "256x64", "256x32")]
config.produce_cell_outlines = True
config.produce_placement_blockages = False
config.produce_special_routing = False
config.produce_labels = False
config.produce_pin_names = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_pins = True

# macros and cells from their LEF outlines, so no GDS is needed
config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_file, options)

# picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 700)
