#!/usr/bin/env python3
# =============================================================================
# metal_rules.py
# Width multiples and gaps at short edges on the design's metal, whole die
# =============================================================================
#
# Measures two groups of rules of the ASAP7 design rule manual on every shape
# of metal that the design draws (wires, vias' pads, pins, supply grids),
# over the whole layout:
#
# * width multiples (sections 3.14 and 3.16, rule W.3 of M4 to M7): the width
#   of a shape across its layer's routing direction may not be an even
#   multiple of the layer's minimum width (M4, M5: 24 nm; M6, M7: 32 nm), up
#   to the maximum width of W.2;
# * gaps at short edges (sections 3.12 and 3.18): on M2 and M3 the spacing
#   that two facing edges need depends on both edges' lengths, S.1 to S.5
#   (long edges are over 36 nm, short ones under 24 nm), and S.6 sets 20 nm
#   from corner to corner; on M8 and M9, S.1 to S.3 (long edges are 80 nm or
#   more).
#
# Each edge's length is that of the edge of the merged metal, not of the
# part that faces the other edge. The gaps are measured on all the metal of
# a layer, the standard cells' included, since a pad or wire that the
# router puts on a cell's pin is one polygon with it; a gap counts only if
# one of its two edges touches the design's own metal, so gaps between the
# kit's own shapes, which the kit draws, are left out. Width multiples are
# measured on the design's metal alone. The SRAM cells are abstracts and
# have no metal of their own. The hierarchy is read flat; a DEF's kit
# cells take the metal of their LEF pins and obstructions.
#
# Not measured here: M1, which is the cells' own drawing; W.4 of M4 to M7;
# the adjacent-track line-end rules S.3 to S.5 of M4 to M7; S.4 to S.8 of M8
# and M9, whose values the manual marks for revision.
#
# Reads a GDS, or a DEF with its LEFs. Prints one summary line
#   metal_rules: PASS ... | metal_rules: FAIL ...
# and a line FAIL RULE LAYER: COUNT, worst ..., at (x, y) for each broken
# rule. A file that can't be read, or a layer with no shape at all where the
# layout must have one, fails the check.

import argparse
import json
import re
import sys
from pathlib import Path

import klayout.db as db

# GDS layer of each metal; pins (datatype 251) are metal as well
METAL = {f"M{n}": (19 if n == 1 else 20 if n == 2 else 10 * n) for n in range(1, 10)}
DRAWN, PIN = 0, 251

# Routing direction and minimum width of M4 to M7, maximum width of W.2 (nm)
WIDTH_RULES = {
    "M4": ("horizontal", 24, 480),
    "M5": ("vertical", 24, 480),
    "M6": ("horizontal", 32, 640),
    "M7": ("vertical", 32, 640),
}

# Gap rules: (rule, spacing in nm, test on the two edge lengths in nm)
def _long123(length):
    return length > 36


def _mid123(length):
    return 24 <= length <= 36


def _short123(length):
    return length < 24


GAP_RULES_M123 = [
    ("S.1", 18, lambda a, b: _long123(a) and _long123(b)),
    ("S.2", 25, lambda a, b: (_long123(a) and not _long123(b)) or (_long123(b) and not _long123(a))),
    ("S.3", 27, lambda a, b: _mid123(a) and _mid123(b)),
    ("S.4", 31, lambda a, b: _short123(a) and _short123(b)),
    ("S.5", 31, lambda a, b: (_mid123(a) and _short123(b)) or (_mid123(b) and _short123(a))),
]
CORNER_M123 = ("S.6", 20)

GAP_RULES_M89 = [
    ("S.1", 40, lambda a, b: a >= 80 and b >= 80),
    ("S.2", 43, lambda a, b: (a < 80) != (b < 80)),
    ("S.3", 46, lambda a, b: a < 80 and b < 80),
]

GAP_LAYERS = {"M2": GAP_RULES_M123, "M3": GAP_RULES_M123, "M8": GAP_RULES_M89, "M9": GAP_RULES_M89}
CORNER_LAYERS = {"M2": CORNER_M123, "M3": CORNER_M123}

KIT_CELLS = r"(_ASAP7_75t_(R|L|SL)$|^fakeram)"
# Kit cells whose drawn metal is real: the standard cells. The SRAM cells
# are abstracts with no layout in the kit.
KIT_METAL = r"_ASAP7_75t_(R|L|SL)$"
PLACES = 20


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="GDS or DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for a DEF (technology first)")
    parser.add_argument("--lyt", help="KLayout technology file of the platform, for a DEF")
    parser.add_argument("--top", help="top cell (default: the layout's only top cell)")
    parser.add_argument("--kit-cells", default=KIT_CELLS, help="regular expression of the kit's cell names")
    parser.add_argument("--kit-metal", default=KIT_METAL,
                        help="regular expression of the kit cells whose metal joins the design's")
    parser.add_argument("--need", default="", help="comma-separated layers that must hold metal")
    parser.add_argument("--json", required=True)
    return parser.parse_args()


def read_layout(args):
    path = Path(args.layout)
    if not path.is_file():
        raise SystemExit(f"metal_rules: FAIL. no layout {path}")
    layout = db.Layout()
    if path.suffix.lower() == ".def":
        missing = [lef for lef in args.lef + [args.lyt or "(no --lyt)"] if not Path(lef).is_file()]
        if not args.lef or missing:
            raise SystemExit(f"metal_rules: FAIL. a DEF needs the technology file and its LEFs; missing {missing or 'every LEF'}")
        # The flow's layer map (the same as the GDS's): wires, vias and special
        # wires on datatype 0, pins on 251
        technology = db.Technology()
        technology.load(str(Path(args.lyt).resolve()))
        options = technology.load_layout_options
        options.lefdef_config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
        options.lefdef_config.read_lef_with_def = False
        # A DEF carries no cell layout, so the kit cells' metal is that of
        # their LEF pins and obstructions
        options.lefdef_config.macro_resolution_mode = 1
        options.lefdef_config.produce_lef_pins = True
        options.lefdef_config.produce_obstructions = True
        layout.read(str(path), options)
    else:
        layout.read(str(path))
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            raise SystemExit(f"metal_rules: FAIL. no cell {args.top} in {path}")
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            raise SystemExit(f"metal_rules: FAIL. {len(tops)} top cells in {path}; give --top")
        top = tops[0]
    return layout, top


def metal(layout, top, name, kit, of_kit=False):
    """Merged metal of one layer, drawing and pins: the design's, kit cells
    left out, or with of_kit that of the kit cells alone."""
    region = db.Region()
    for datatype in (DRAWN, PIN):
        index = layout.find_layer(METAL[name], datatype)
        if index is None:
            continue
        shapes = layout.begin_shapes(top, index)
        if of_kit:
            shapes.unselect_all_cells()
            shapes.select_cells(kit)
        else:
            shapes.unselect_cells(kit)
        region.insert(shapes)
    # The flow's GDS and DEF carry each net's name as a property, and a
    # region merges only shapes of equal properties: drop them, so that
    # touching and overlapping metal is one polygon whatever its net
    region.remove_properties()
    return region.merged()


def nm(value, dbu):
    return round(value * dbu * 1000, 3)


def um(point, dbu):
    return [round(point.x * dbu, 4), round(point.y * dbu, 4)]


def width_multiples(region, name, dbu):
    """Slabs of the merged metal across the routing direction whose width breaks W.3."""
    direction, minimum, maximum = WIDTH_RULES[name]
    if direction == "horizontal":
        # Measure vertical widths on the layout turned by 90 degrees
        turn = db.Trans(db.Trans.R90)
        region = region.transformed(turn)
        back = turn.inverted()
    else:
        back = db.Trans()
    step = round(2 * minimum / (dbu * 1000))
    top = round(maximum / (dbu * 1000))
    found = []
    for polygon in region.each():
        for slab in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            box = slab.bbox()
            width = box.width()
            if width <= top and width % step == 0:
                found.append((nm(width, dbu), back * box.center()))
    return found


def edge_pairs(region, distance, metrics):
    return region.space_check(distance, whole_edges=True, metrics=metrics)


def _key(edge):
    return tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)]))


def gaps(region, name, dbu, design=None):
    """Facing edges closer than their rule, by rule. With design, region is
    all metal of the layer, kit cells' included, and a pair counts only if
    one of its edges touches the design's own metal."""
    rules = GAP_LAYERS[name]
    reach = round(max(space for _, space, _ in rules) / (dbu * 1000))
    if design is None:
        ours = None
    else:
        ours = {_key(edge) for edge in region.edges().interacting(design).each()}
    def counts(pair):
        return ours is None or _key(pair.first) in ours or _key(pair.second) in ours
    found = {}
    for pair in edge_pairs(region, reach, db.Metrics.Projection).each():
        if not counts(pair):
            continue
        first, second = pair.first, pair.second
        lengths = (nm(first.length(), dbu), nm(second.length(), dbu))
        gap = nm(pair.distance(), dbu)
        for rule, space, applies in rules:
            if applies(*lengths) and gap < space:
                found.setdefault(rule, []).append((gap, lengths, pair.bbox().center()))
    if name in CORNER_LAYERS:
        rule, space = CORNER_LAYERS[name]
        corner = round(space / (dbu * 1000))
        for pair in edge_pairs(region, corner, db.Metrics.Euclidian).each():
            if not counts(pair):
                continue
            first, second = pair.first, pair.second
            if _overlap(first, second):
                continue
            gap = nm(pair.distance(), dbu)
            found.setdefault(rule, []).append((gap, (nm(first.length(), dbu), nm(second.length(), dbu)),
                                               pair.bbox().center()))
    return found


def _overlap(first, second):
    """The two edges face each other over a common stretch (projection)."""
    if first.dx() == 0 and second.dx() == 0:
        low = max(min(first.p1.y, first.p2.y), min(second.p1.y, second.p2.y))
        high = min(max(first.p1.y, first.p2.y), max(second.p1.y, second.p2.y))
        return high > low
    if first.dy() == 0 and second.dy() == 0:
        low = max(min(first.p1.x, first.p2.x), min(second.p1.x, second.p2.x))
        high = min(max(first.p1.x, first.p2.x), max(second.p1.x, second.p2.x))
        return high > low
    return False


def main():
    args = parse_args()
    layout, top = read_layout(args)
    dbu = layout.dbu
    kit = re.compile(args.kit_cells)
    kit_names = [cell.cell_index() for cell in layout.each_cell() if kit.search(cell.name)]
    joins = re.compile(args.kit_metal)
    metal_names = [cell.cell_index() for cell in layout.each_cell() if joins.search(cell.name)]
    need = [name for name in args.need.split(",") if name]

    result = {"layout": str(Path(args.layout).resolve()), "top": top.name, "kit_cells_left_out": len(kit_names),
              "layers": {}, "violations": {}}
    failures = []
    lines = []
    for name in sorted(set(WIDTH_RULES) | set(GAP_LAYERS), key=lambda n: int(n[1:])):
        region = metal(layout, top, name, kit_names)
        result["layers"][name] = region.count()
        if name in need and region.is_empty():
            failures.append(f"{name}: no metal")
            lines.append(f"FAIL  {name}: no metal in the layout")
            continue
        found = {}
        if name in WIDTH_RULES:
            multiples = width_multiples(region, name, dbu)
            if multiples:
                found["W.3"] = [(width, None, place) for width, place in multiples]
        if name in GAP_LAYERS:
            # The kit's metal joins the design's where the two meet, as a
            # router's pad on a cell's pin does; only gaps at an edge of the
            # design's own metal count
            kit_metal = metal(layout, top, name, metal_names, of_kit=True)
            found.update(gaps((region + kit_metal).merged(), name, dbu, design=region))
        for rule in sorted(found):
            # One marker per place: a corner gap is found once for each of
            # the two pairs of edges that meet there
            unique = {}
            for item in found[rule]:
                unique.setdefault((item[2].x, item[2].y), item)
            items = sorted(unique.values(), key=lambda item: item[0])
            key = f"{name}.{rule}"
            worst, lengths, place = items[0]
            what = "width" if rule == "W.3" else "gap"
            edges = "" if lengths is None else f", edges {lengths[0]:g} and {lengths[1]:g} nm"
            lines.append(f"FAIL  {key}: {len(items)}, worst {what} {worst:g} nm{edges}, at ({um(place, dbu)[0]}, {um(place, dbu)[1]}) um")
            failures.append(f"{key} {len(items)}")
            result["violations"][key] = [
                {what + "_nm": value, "edges_nm": None if edge is None else list(edge), "at_um": um(point, dbu)}
                for value, edge, point in items[:PLACES]
            ] + ([{"more": len(items) - PLACES}] if len(items) > PLACES else [])
        if not found:
            lines.append(f"PASS  {name}: {region.count()} polygons")

    for line in lines:
        print(line)
    result["verdict"] = "FAIL" if failures else "PASS"
    Path(args.json).parent.mkdir(parents=True, exist_ok=True)
    Path(args.json).write_text(json.dumps(result, indent=1) + "\n")
    layers = ", ".join(f"{name} {count}" for name, count in result["layers"].items())
    if failures:
        print(f"metal_rules: FAIL. {'; '.join(failures)} (polygons: {layers})")
        return 1
    print(f"metal_rules: PASS. no width multiple on M4 to M7, no short gap on M2, M3, M8, M9 (polygons: {layers})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
