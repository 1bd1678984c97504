#!/usr/bin/env python3
# =============================================================================
# image.py
# Layout picture of a top DEF through KLayout
# =============================================================================

import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 5:
    sys.exit("usage: image.py DEF PLATFORM_DIR BANK_LEF PNG")
def_file, platform, bank_lef, png = sys.argv[1:]

# -----------------------------------------------------------------------------
# Read DEF with the kit and partition LEFs
# -----------------------------------------------------------------------------

lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lefs.append(bank_lef)

options = db.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# -----------------------------------------------------------------------------
# Layers: cell and partition outlines, M7 straps, M9 straps and bumps
# -----------------------------------------------------------------------------

# The rails and lower straps cover every row, so only the outlines and the
# top two supply layers are drawn.
colours = {"OUTLINE": 0x4080ff, "M7": 0xff30c0, "M9": 0xc0c0c0}
layout = view.cellview(0).layout()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    base = (info.name or "").split(".")[0]
    if base not in colours:
        continue
    node = lay.LayerProperties()
    node.source = f"{info.name or ''} {info.layer}/{info.datatype}@1" if info.name else f"{info.layer}/{info.datatype}@1"
    node.fill_color = colours[base]
    node.frame_color = colours[base]
    node.dither_pattern = 1 if base == "OUTLINE" else 5
    node.transparent = base == "M9"
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(png, 2400, 1240)
print(f"image.py: wrote {Path(png).name}")
