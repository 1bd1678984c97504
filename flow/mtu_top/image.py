#!/usr/bin/env python3
# =============================================================================
# image.py
# Layout picture of the top by unit, with clock and M7 wires
# =============================================================================

import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 5:
    sys.exit("usage: image.py DEF PLATFORM_DIR BANK_LEF PNG")
def_file, platform, bank_lef, png = (Path(arg) for arg in sys.argv[1:])

lefs = [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lefs += [bank_lef]
missing = [str(path) for path in lefs + [def_file] if not path.is_file()]
if missing:
    sys.exit(f"image.py: missing {', '.join(missing)}")

# -----------------------------------------------------------------------------
# Cell sizes and placed components
# -----------------------------------------------------------------------------

# Each instance is drawn as its master's outline from the DEF corner, so the
# picture shows where the placer put each unit without the power grid.
sizes = {}
for lef in lefs:
    master = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))

text = def_file.read_text()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components)
if not placed:
    sys.exit(f"image.py: no placed components in {def_file}")

# -----------------------------------------------------------------------------
# Instances by unit
# -----------------------------------------------------------------------------

groups = [
    ("partitions",       0x505050),
    ("u_bundle_queue",   0x50c0ff),
    ("u_policy",         0xff5050),
    ("u_store_queue",    0x60ff60),
    ("u_xbar",           0xffc040),
    ("u_intake",         0xd070ff),
    ("u_translate",      0xff80c0),
    ("u_axi",            0x40ffff),
    ("u_ring",           0xffffff),
    ("other",            0xa0a0a0),
    ("M7 wires",         0x4060ff),
    ("clock wires",      0xffffff),
]
picture = db.Layout()
picture.dbu = 1.0 / dbu
cell = picture.create_cell("mtu_top")
layers = {name: picture.layer(index + 1, 0) for index, (name, _) in enumerate(groups)}
outline = picture.layer(100, 0)
cell.shapes(outline).insert(db.Box(*die))

for name, master, x, y, orient in placed:
    # Taps, fillers and decaps would cover the picture after the final stage
    if re.match(r"(TAPCELL|FILLER|DECAP)", master) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master == "mtu_bank":
        group = "partitions"
    else:
        group = next((g for g, _ in groups if name.startswith(g + "/")), "other")
    box = db.Box(int(x), int(y), int(x) + round(width * dbu), int(y) + round(height * dbu))
    cell.shapes(layers[group]).insert(box)

# -----------------------------------------------------------------------------
# Routed wires
# -----------------------------------------------------------------------------

# A routed DEF adds its clock wires on every layer and the signal wires on
# M7, the only layer that crosses the partitions. Lower layers would cover
# the picture.
wire_width = round(0.3 * dbu)
nets_start = text.find("\nNETS ")
if nets_start >= 0:
    nets = text[nets_start:text.index("END NETS", nets_start)]
    point = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
    # OpenROAD indents each net, so a net starts at a dash after any spaces
    for net in re.split(r"\n\s*- ", nets)[1:]:
        clock = "+ USE CLOCK" in net
        for segment in re.split(r"\+ ROUTED |\bNEW ", net)[1:]:
            layer = segment.split(None, 1)[0]
            if not clock and layer != "M7":
                continue
            group = "clock wires" if clock else "M7 wires"
            body = segment.split(" RECT ", 1)[0]
            last = None
            for x, y in point.findall(body):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None and (x, y) != last:
                    box = db.Box(min(x, last[0]), min(y, last[1]), max(x, last[0]), max(y, last[1]))
                    cell.shapes(layers[group]).insert(box.enlarged(wire_width // 2, wire_width // 2))
                last = (x, y)

# -----------------------------------------------------------------------------
# Rendering
# -----------------------------------------------------------------------------

view = lay.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for name, colour in groups + [("outline", 0x4080ff)]:
    node = lay.LayerProperties()
    index = outline if name == "outline" else layers[name]
    info = picture.get_info(index)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if name != "outline" else 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(str(png), 1600, 820)
print(f"image.py: {png}")
