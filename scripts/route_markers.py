#!/usr/bin/env python3
# =============================================================================
# route_markers.py
# Sorts the markers of sign-off's routing check by the merged metal at each
# =============================================================================
#
# Sign-off's routing check runs the router's checker afresh on the wires that
# it writes to routing/nets.def, at three tile sizes, and lists in
# routing/violations.txt each marker that shows at all three. This script
# judges every marker of the reports of each tile size (routing/tile*.rpt)
# and every line of violations.txt, so that a marker that one tile size
# alone finds is judged too. The checker holds each wire
# segment, via pad and patch of a net as a shape of its own. This script reads
# the same nets.def, the cells' shapes from the sign-off DEF and the LEFs, and
# merges the metal of each source of a marker (a net with its cell pins, or a
# cell's own shapes) on the marker's layer. It then judges the marker:
#
#   false  one net: the marker's box lies wholly on that net's merged metal,
#          which is at least the layer's minimum width and has no gap under
#          the minimum spacing within NEAR of the box. Two sources: within
#          NEAR of the box their merged metal keeps every rule below, each
#          read from the technology LEF and applied in its strictest form.
#   open   everything else, and any source, box or layer that can't be read.
#          Only markers of metal spacing, end-of-line spacing, end-of-line
#          keep-out, corner spacing and (one net) minimum width are judged.
#
# Rules applied between two sources' merged metal (Manhattan polygons):
#   spacing    no two edges that face each other closer than SPACING (or the
#              spacing table's value for wider metal) where they overlap in
#              projection
#   eol        LEF58_SPACING ENDOFLINE: no metal of the other source closer
#              to an end of line than the larger of SPACING and ENDTOEND in
#              front of it, or closer than SPACING (Euclidean) within WITHIN
#              beside it; PARALLELEDGE is not required
#   keepout    LEF58_EOLKEEPOUT: no metal of the other source in the keep-out
#              boxes of an end of line (only the corner boxes under CORNERONLY)
#   corner     LEF58_CORNERSPACING CONVEXCORNER: no metal of the other source
#              that lies wholly beyond both edges of a convex corner within
#              SPACING of it in either direction
# An end of line is an edge shorter than the rule's width between two convex
# corners. Rule values are rounded to the database grid of 1 nm, which is
# also the LEF's manufacturing grid, as OpenDB reads them for the router and
# its checker: the keep-out's side extension of 0.02425 um on M4 and M5 is
# taken as 24 nm, which a wire on the next track, 24 nm away, touches without
# overlap. A box that touches without overlap passes.
#
# Modes:
#   classify  writes the table of every marker, one line each:
#             CLASS | RULE/LAYER: NETS at X Y um | EVIDENCE
#   check     fails unless every marker of the reports and of
#             violations.txt is in the table,
#             every marker that the table gives as false is judged false
#             again, and every miss carries its cause
#
# Runs under a Python with the klayout module.

import argparse
import collections
import re
import sys
from pathlib import Path

import klayout.db as kdb

MARKER = re.compile(r"violation type: (.*)\s+srcs:(.*)\s+(?:comment:.*\s+)?"
                    r"bbox = \((.*?),(.*?)\) - \((.*?),(.*?)\) on Layer (\S+)")
PLACE = re.compile(r"^(.+)/(\S+): (.+) at (-?[\d.]+) (-?[\d.]+) um$")
Q = 4             # quarter database units
WINDOW = 500      # dbu around a marker whose metal is merged
NEAR = 100        # dbu around a marker within which the rules are applied
# The checker's rules that the judgement covers; any other marker stays open
JUDGED = {"Metal Spacing", "Lef58SpacingEndOfLine", "Lef58EolKeepOut", "Corner Spacing", "Min Width"}


def fail(text):
    print(f"route_markers: FAIL, {text}")
    sys.exit(1)


def q(um, dbu):
    """Microns to quarter database units, on the database grid as OpenDB reads the LEF."""
    return round(float(um) * dbu) * Q


# -----------------------------------------------------------------------------
# LEF: rules, vias and cells
# -----------------------------------------------------------------------------

class Layer:
    def __init__(self, name, body, dbu):
        self.name = name
        width = re.search(r"(?m)^\s*WIDTH ([\d.]+)\s*;", body)
        space = (re.search(r"(?m)^\s*SPACING ([\d.]+)\s*;", body)
                 or re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^\n]*\n\s*WIDTH [\d.]+ ([\d.]+)", body))
        if not (width and space):
            raise ValueError(f"no WIDTH or SPACING for {name}")
        self.width, self.space = q(width.group(1), dbu), q(space.group(1), dbu)
        # Wider metal: rows 'WIDTH w v' of a one-column spacing table after the first
        self.wide = [(q(w, dbu), q(v, dbu)) for w, v in
                     re.findall(r"(?m)^\s*WIDTH ([\d.]+) ([\d.]+)\s*;?\s*$", body.split("SPACINGTABLE", 1)[1])][1:] \
            if "SPACINGTABLE" in body else []
        props = dict(re.findall(r'(?s)PROPERTY (LEF58_\w+)\s*"(.*?)"', body))
        self.eol = [(q(w, dbu), q(s, dbu), q(within, dbu), q(ete or 0, dbu))
                    for s, w, within, ete in re.findall(
                        r"SPACING ([\d.]+) ENDOFLINE ([\d.]+) WITHIN ([\d.]+)(?: ENDTOEND ([\d.]+))?", props.get("LEF58_SPACING", ""))]
        self.keepout = [(q(w, dbu), q(back, dbu), q(side, dbu), q(fwd, dbu), bool(only))
                        for w, back, side, fwd, only in re.findall(
                            r"EOLKEEPOUT ([\d.]+) EXTENSION ([\d.]+) ([\d.]+) ([\d.]+)\s*(CORNERONLY)?", props.get("LEF58_EOLKEEPOUT", ""))]
        self.corner = [q(s, dbu) for s in re.findall(r"CONVEXCORNER.*?SPACING ([\d.]+)", props.get("LEF58_CORNERSPACING", ""), re.S)]


def read_tech(path, dbu):
    text = Path(path).read_text()
    layers = {}
    for name, body in re.findall(r"(?ms)^LAYER (\S+)\s*\n(.*?)^END \1", text):
        if "TYPE ROUTING" in body:
            try:
                layers[name] = Layer(name, body, dbu)
            except ValueError:
                pass        # a layer without plain rules; markers on it stay open
    vias = {}
    for name, body in re.findall(r"(?ms)^VIA (\S+).*?\n(.*?)^END \1", text):
        boxes, layer = [], None
        for line in body.split("\n"):
            found = re.match(r"\s*LAYER (\S+)", line)
            layer = found.group(1) if found else layer
            found = re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
            if found and layer in layers:
                boxes.append((layer, *(q(v, dbu) for v in found.groups())))
        vias[name] = boxes
    if not layers or not vias:
        fail(f"no routing layers or vias read from {path}")
    return layers, vias


def read_cells(paths, wanted, dbu):
    """{master: (width, height, {pin or '': [(layer, box)]})} for the masters in wanted."""
    cells = {}
    for path in paths:
        for name, body in re.findall(r"(?ms)^MACRO (\S+)\s*\n(.*?)^END \1", Path(path).read_text()):
            if name not in wanted:
                continue
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            shapes = collections.defaultdict(list)
            for pin, block in re.findall(r"(?ms)^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body) + \
                    [("", block) for block in re.findall(r"(?ms)^\s*OBS\s*\n(.*?)^\s*END\s*$", body)]:
                layer = None
                for line in block.split("\n"):
                    found = re.match(r"\s*LAYER (\S+)", line)
                    layer = found.group(1) if found else layer
                    found = re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
                    if found:
                        shapes[pin].append((layer, [q(v, dbu) for v in found.groups()]))
            cells[name] = (q(size.group(1), dbu), q(size.group(2), dbu), shapes)
    return cells


def placed(box, origin, orient, width, height):
    x0, y0, x1, y1 = box
    ox, oy = origin
    if orient == "N":
        pts = [(x0, y0), (x1, y1)]
    elif orient == "S":
        pts = [(width - x0, height - y0), (width - x1, height - y1)]
    elif orient == "FN":
        pts = [(width - x0, y0), (width - x1, y1)]
    elif orient == "FS":
        pts = [(x0, height - y0), (x1, height - y1)]
    else:
        raise ValueError(f"orientation {orient}")
    xs, ys = sorted(p[0] for p in pts), sorted(p[1] for p in pts)
    return [ox + xs[0], oy + ys[0], ox + xs[1], oy + ys[1]]


# -----------------------------------------------------------------------------
# DEF: cells and connections; nets.def: wires
# -----------------------------------------------------------------------------

def read_def(path, nets, insts):
    """Placements of the cells in insts or on the nets, and the cell pins of the nets."""
    pins, places, section, current, text = collections.defaultdict(list), {}, None, None, []
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "NETS", "SPECIALNETS", "PINS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "NETS":
                if line.lstrip().startswith("- "):
                    current, text = line.split()[1].replace("\\", ""), []
                if current in nets:
                    text.append(line)
                    if "+ ROUTED" in line or line.rstrip().endswith(";"):
                        pins[current] = [(i.replace("\\", ""), p) for i, p in re.findall(r"\( (\S+) (\S+) \)", " ".join(text).split("+")[0]) if i != "PIN"]
                        current = None
                elif current and ("+ ROUTED" in line or line.rstrip().endswith(";")):
                    current = None
            elif section == "COMPONENTS":
                found = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found:
                    name = found.group(1).replace("\\", "")
                    places[name] = (found.group(2), (int(found.group(3)) * Q, int(found.group(4)) * Q), found.group(5))
    wanted = set(insts) | {i for conn in pins.values() for i, _ in conn}
    return dict(pins), {name: places[name] for name in wanted if name in places}


def read_wires(path, wanted, layers, vias):
    """{net: [(piece, layer, x0, y0, x1, y1)]} for the nets in wanted (unescaped names)."""
    shapes, name, body, dbu = {}, None, [], None
    with open(path) as handle:
        for line in handle:
            if dbu is None and line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            if line.startswith("- "):
                name, body = line.split()[1].replace("\\", ""), []
            if name is not None:
                if name in wanted:
                    body.append(line)
                if line.rstrip().endswith(";"):
                    if name in wanted:
                        shapes[name] = pieces(" ".join(body), layers, vias)
                    name = None
    return shapes


def pieces(text, layers, vias):
    out = []
    for statement in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer, points, at = tokens[0], [], 1
        if layer not in layers:
            fail(f"wire on {layer}, a layer without rules read, in: {statement.strip()[:120]}")
        width = layers[layer].width
        while at < len(tokens):
            token = tokens[at]
            if token == "(":
                close = tokens.index(")", at)
                values = tokens[at + 1:close]
                at = close + 1
                x = points[-1][0] if values[0] == "*" else int(values[0]) * Q
                y = points[-1][1] if values[1] == "*" else int(values[1]) * Q
                ext = int(values[2]) * Q if len(values) > 2 else width // 2
                points.append((x, y, ext))
            elif token == "RECT":
                close = tokens.index(")", at)
                dx0, dy0, dx1, dy1 = (int(v) * Q for v in tokens[at + 2:close])
                x, y, _ = points[-1]
                out.append(("patch", layer, x + dx0, y + dy0, x + dx1, y + dy1))
                at = close + 1
            elif token in vias:
                x, y, _ = points[-1]
                out += [(f"via {token}", lay, x + a, y + b, x + c, y + d) for lay, a, b, c, d in vias[token]]
                at += 1
            elif token == ";":
                break
            else:
                fail(f"unparsed token '{token}' in nets.def: {statement.strip()[:120]}")
        half = width // 2
        for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
            if y0 == y1:
                (a, ea), (b, eb) = sorted([(x0, e0), (x1, e1)])
                out.append(("wire", layer, a - ea, y0 - half, b + eb, y0 + half))
            elif x0 == x1:
                (a, ea), (b, eb) = sorted([(y0, e0), (y1, e1)])
                out.append(("wire", layer, x0 - half, a - ea, x0 + half, b + eb))
            else:
                fail(f"a slanted segment in nets.def: {statement.strip()[:120]}")
    return out


# -----------------------------------------------------------------------------
# Rules on merged metal
# -----------------------------------------------------------------------------

def outline(polygon):
    """[(point, previous, next, convex)] of a polygon's hull."""
    points = list(polygon.each_point_hull())
    area2 = sum(a.x * b.y - b.x * a.y for a, b in zip(points, points[1:] + points[:1]))
    sign = 1 if area2 > 0 else -1
    out = []
    for at, point in enumerate(points):
        before, after = points[at - 1], points[(at + 1) % len(points)]
        cross = (point.x - before.x) * (after.y - point.y) - (point.y - before.y) * (after.x - point.x)
        out.append((point, before, after, cross * sign > 0))
    return out, sign


def ends_of_line(region, width):
    """[(p, q, outward unit normal (nx, ny))] of edges shorter than width between two convex corners."""
    found = []
    for polygon in region.each():
        corners, sign = outline(polygon)
        for at, (p, _, q_, convex) in enumerate(corners):
            q_convex = corners[(at + 1) % len(corners)][3]
            length = abs(q_.x - p.x) + abs(q_.y - p.y)
            if convex and q_convex and length < width:
                dx, dy = (q_.x - p.x) // length, (q_.y - p.y) // length
                normal = (dy, -dx) if sign > 0 else (-dy, dx)
                found.append((p, q_, normal))
    return found


def ahead(p, q_, normal, back, side, forward):
    """The box from back behind to forward in front of the edge p-q, widened by side at both ends."""
    nx, ny = normal
    xs = [p.x, q_.x]
    ys = [p.y, q_.y]
    if nx:
        xs = [p.x - nx * back, p.x + nx * forward]
        ys = [min(p.y, q_.y) - side, max(p.y, q_.y) + side]
    else:
        ys = [p.y - ny * back, p.y + ny * forward]
        xs = [min(p.x, q_.x) - side, max(p.x, q_.x) + side]
    return kdb.Box(min(xs), min(ys), max(xs), max(ys))


def corner_boxes(p, q_, normal, back, side, forward):
    """The two keep-out boxes beside the ends of the edge p-q (CORNERONLY)."""
    nx, ny = normal
    out = []
    if nx:
        lo, hi = sorted([p.y, q_.y])
        x0, x1 = sorted([p.x - nx * back, p.x + nx * forward])
        out = [kdb.Box(x0, lo - side, x1, lo), kdb.Box(x0, hi, x1, hi + side)]
    else:
        lo, hi = sorted([p.x, q_.x])
        y0, y1 = sorted([p.y - ny * back, p.y + ny * forward])
        out = [kdb.Box(lo - side, y0, lo, y1), kdb.Box(hi, y0, hi + side, y1)]
    return out


def distance(p, q_, box):
    """Euclidean distance from the segment p-q to a box (the bounding box of a piece, so
    never more than the piece's own distance)."""
    dx = max(0, box.left - max(p.x, q_.x), min(p.x, q_.x) - box.right)
    dy = max(0, box.bottom - max(p.y, q_.y), min(p.y, q_.y) - box.top)
    return (dx * dx + dy * dy) ** 0.5


def um(point):
    return f"({point.x / Q / 1000:.4f} {point.y / Q / 1000:.4f})"


def overlaps(region, box):
    return not (region & kdb.Region(box)).is_empty()


def rule_misses(layer, mine, other):
    """Rules broken between two sources' merged metal, as text."""
    misses = []
    # spacing, by projection, with the wider metal's value where a table gives one
    space = layer.space
    for threshold, value in layer.wide:
        if any(min(p.bbox().width(), p.bbox().height()) > threshold for p in list(mine.each()) + list(other.each())):
            space = max(space, value)
    pairs = mine.separation_check(other, space, False, kdb.Metrics.Projection)
    if not pairs.is_empty():
        misses.append(f"spacing under {space / Q:g} nm")
    for source, against in ((mine, other), (other, mine)):
        for eol_width, value, within, end_to_end in layer.eol:
            for p, q_, normal in ends_of_line(source, eol_width):
                reach = max(value, end_to_end)
                window = ahead(p, q_, normal, 0, within, reach)
                front = ahead(p, q_, normal, 0, 0, reach)
                for piece in (against & kdb.Region(window)).each():
                    box = piece.bbox()
                    # In front of the edge the end-to-end value holds, beside it the plain one
                    wanted = reach if overlaps(kdb.Region(piece), front) else value
                    if distance(p, q_, box) < wanted:
                        misses.append(f"end-of-line spacing at {um(p)}")
        for eol_width, back, side, forward, only in layer.keepout:
            for p, q_, normal in ends_of_line(source, eol_width):
                boxes = corner_boxes(p, q_, normal, back, side, forward) if only else [ahead(p, q_, normal, back, side, forward)]
                if any(overlaps(against, box) for box in boxes):
                    misses.append(f"end-of-line keep-out at {um(p)}")
        for spacing in layer.corner:
            for polygon in source.each():
                for point, before, after, convex in outline(polygon)[0]:
                    if not convex:
                        continue
                    # the corner's outer quadrant lies away from both of its edges
                    def sign(v):
                        return (v > 0) - (v < 0)
                    sx = -sign(before.x - point.x + after.x - point.x)
                    sy = -sign(before.y - point.y + after.y - point.y)
                    quadrant = kdb.Box(point.x, point.y, point.x + sx * spacing, point.y + sy * spacing)
                    for piece in (against & kdb.Region(quadrant.enlarged(spacing, spacing))).each():
                        box = piece.bbox()
                        beyond = (box.left >= point.x if sx > 0 else box.right <= point.x) and \
                                 (box.bottom >= point.y if sy > 0 else box.top <= point.y)
                        if beyond and overlaps(kdb.Region(piece), quadrant):
                            misses.append(f"corner spacing at {um(point)}")
    return sorted(set(misses))


# -----------------------------------------------------------------------------
# Markers
# -----------------------------------------------------------------------------

def names_of(sources):
    """The checker's sources as sign-off names them in violations.txt."""
    return " and ".join(sorted(sources.replace("net:", "").replace("\\", "").split()))


def read_markers(folder, dbu):
    """[(rule, layer, names, x, y, [boxes])]: every marker of the check's reports at each tile
    size (tile*.rpt) and each line of violations.txt, with its boxes."""
    listed = folder / "violations.txt"
    if not listed.is_file():
        fail(f"no {listed}")
    reports = sorted(folder.glob("tile*.rpt"))
    if not reports:
        fail(f"no tile*.rpt in {folder}")
    boxes = collections.defaultdict(list)
    for report in reports:
        for rule, sources, *box, layer in MARKER.findall(report.read_text()):
            x0, y0, x1, y1 = map(float, box)
            key = (f"{rule.strip()}/{layer}", names_of(sources), f"{(x0 + x1) / 2:.3f}", f"{(y0 + y1) / 2:.3f}")
            boxes[key].append(kdb.Box(*(q(v, dbu) for v in box)))
    keys = dict.fromkeys(sorted(boxes))
    for line in listed.read_text().splitlines():
        found = PLACE.match(line)
        if not found:
            fail(f"unparsed line in {listed}: {line}")
        rule, layer, names, x, y = found.groups()
        keys.setdefault((f"{rule}/{layer}", names, x, y))
    markers = []
    for key in keys:
        rule, layer = key[0].rsplit("/", 1)
        markers.append((rule, layer, key[1], key[2], key[3], boxes.get(key, [])))
    return markers


def covered(region, box):
    """True if the box (possibly a line or a point) lies on the merged metal, edges included."""
    if box.width() > 0 and box.height() > 0:
        return (kdb.Region(box) - region).is_empty()
    polygons = list(region.each())
    steps = max(box.width() // Q, box.height() // Q, 1)
    for step in range(steps + 1):
        point = kdb.Point(box.left + (box.width() * step) // steps, box.bottom + (box.height() * step) // steps)
        if not any(polygon.inside(point) for polygon in polygons):
            return False
    return True


class Metal:
    def __init__(self, wires, pins, places, cells):
        self.wires, self.pins, self.places, self.cells = wires, pins, places, cells

    def source(self, name, layer, window, others):
        """Merged metal of a net (wires and its cell pins) or of a cell (its shapes that are not
        pins of the other named nets) on one layer, or None if it can't be read."""
        region = kdb.Region()
        if name.startswith("inst:"):
            inst = name[5:]
            taken = {p for net in others for i, p in self.pins.get(net, []) if i == inst}
            shapes = self.cell_shapes(inst, lambda pin: pin not in taken)
            if shapes is None:
                return None
        else:
            if name not in self.wires or name not in self.pins:
                return None
            shapes = [(lay, box) for _, lay, *box in self.wires[name]]
            for inst, pin in self.pins[name]:
                found = self.cell_shapes(inst, lambda each: each == pin)
                if found is None:
                    return None
                shapes += found
        for lay, box in shapes:
            box = kdb.Box(*box)
            if lay == layer and box.touches(window):
                region.insert(box)
        return region.merged()

    def cell_shapes(self, inst, keep):
        if inst not in self.places or self.places[inst][0] not in self.cells:
            return None
        master, origin, orient = self.places[inst]
        width, height, shapes = self.cells[master]
        try:
            return [(lay, placed(box, origin, orient, width, height)) for pin, found in shapes.items() if keep(pin) for lay, box in found]
        except ValueError:
            return None


def judge(marker, metal, layers):
    rule, layer, names, x, y, boxes = marker
    sources = names.split(" and ")
    if not boxes:
        return "open", "no box for this marker in the tile reports"
    if rule not in JUDGED or (rule == "Min Width" and len(sources) != 1):
        return "open", f"{rule} between {len(sources)} sources is not a rule that this script judges"
    if layer not in layers:
        return "open", f"{layer}: no rules read for this layer"
    told = []
    for box in boxes:
        window = box.enlarged(WINDOW * Q, WINDOW * Q)
        near = kdb.Region(box.enlarged(NEAR * Q, NEAR * Q))
        regions = {}
        for name in sources:
            regions[name] = metal.source(name, layer, window, [s for s in sources if s != name])
            if regions[name] is None:
                return "open", f"the shapes of {name} could not be read"
        text = format_box(box)
        if len(sources) == 1:
            region = regions[sources[0]]
            if not covered(region, box):
                # A box between two merged polygons of one net: the rules hold between them
                parts = [kdb.Region(p) & near for p in region.each() if not (kdb.Region(p) & near).is_empty()]
                if len(parts) < 2 or not any(overlaps(part, box.enlarged(Q, Q)) for part in parts):
                    return "open", f"box {text} is not wholly on the merged metal of {sources[0]}"
                misses = set()
                for at, part in enumerate(parts):
                    others = kdb.Region()
                    for other in parts[:at] + parts[at + 1:]:
                        others += other
                    misses.update(rule_misses(layers[layer], part, others))
                if not (region.width_check(layers[layer].width).polygons() & near).is_empty():
                    misses.add(f"narrower than {layers[layer].width / Q:g} nm")
                if misses:
                    return "open", f"merged metal of {sources[0]} near {text}: {'; '.join(sorted(misses))}"
                told.append(f"box {text} lies between {len(parts)} merged polygons of {sources[0]}, which keep spacing, "
                            "end-of-line, keep-out and corner rules between them")
                continue
            if not (region.width_check(layers[layer].width).polygons() & near).is_empty():
                return "open", f"merged metal of {sources[0]} narrower than {layers[layer].width / Q:g} nm near {text}"
            if not (region.space_check(layers[layer].space).polygons() & near).is_empty():
                return "open", f"gap in the merged metal of {sources[0]} under {layers[layer].space / Q:g} nm near {text}"
            told.append(f"box {text} lies on one merged polygon of {sources[0]}")
        elif len(sources) == 2:
            mine, other = (regions[name] & near for name in sources)
            if mine.is_empty() or other.is_empty():
                return "open", f"one source has no metal on {layer} near {text}"
            misses = rule_misses(layers[layer], mine, other)
            if misses:
                return "open", f"merged metal near {text}: {'; '.join(misses)}"
            gap = min((pair.distance() for pair in mine.separation_check(other, 200 * Q, False, kdb.Metrics.Euclidian).each()), default=None)
            told.append(f"near box {text} the merged metal keeps spacing, end-of-line, keep-out and corner rules"
                        + (f" (closest {gap / Q:g} nm)" if gap is not None else ""))
        else:
            return "open", f"{len(sources)} sources"
    return "false", "; ".join(told)


def format_box(box):
    return "(" + " ".join(f"{v / Q / 1000:.4f}" for v in (box.left, box.bottom, box.right, box.top)) + ")"


def classify(args):
    folder = Path(args.routing)
    nets_def = folder / "nets.def"
    for path in [nets_def, Path(args.def_), *map(Path, args.lef)]:
        if not path.is_file():
            fail(f"no {path}")
    with open(nets_def) as handle:
        dbu = next((int(line.split()[3]) for line in handle if line.startswith("UNITS DISTANCE MICRONS")), None)
    if dbu is None:
        fail(f"no UNITS line in {nets_def}")
    markers = read_markers(folder, dbu)
    layers, vias = read_tech(args.lef[0], dbu)
    names = {name for m in markers for name in m[2].split(" and ")}
    nets = {n for n in names if not n.startswith("inst:")}
    pins, places = read_def(args.def_, nets, {n[5:] for n in names if n.startswith("inst:")})
    cells = read_cells(args.lef[1:], {master for master, _, _ in places.values()}, dbu)
    metal = Metal(read_wires(nets_def, nets, layers, vias), pins, places, cells)
    return [(m, *judge(m, metal, layers)) for m in markers]


def line_of(marker):
    rule, layer, names, x, y, _ = marker
    return f"{rule}/{layer}: {names} at {x} {y} um"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

HEADER = """\
# Markers of sign-off's routing check of the top, one line each:
#   CLASS | RULE/LAYER: NETS at X Y um | EVIDENCE [| CAUSE]
# Generated by scripts/route_markers.py classify from the routing folder of a
# sign-off run. CLASS false is the script's judgement; a marker that the
# script leaves open is written as a miss, and its cause follows the last '|'.
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["classify", "check"])
    parser.add_argument("--routing", required=True, help="sign-off's routing folder")
    parser.add_argument("--def", dest="def_", required=True, help="sign-off's layout/final.def")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--table", required=True)
    parser.add_argument("--cause", default="", help="classify: the cause written on each miss")
    args = parser.parse_args()
    judged = classify(args)
    counts = collections.Counter(verdict for _, verdict, _ in judged)
    table = Path(args.table)
    if args.mode == "classify":
        lines = [f"false | {line_of(m)} | {why}" if verdict == "false" else f"miss | {line_of(m)} | {why} | {args.cause}"
                 for m, verdict, why in judged]
        table.write_text(HEADER + "".join(line + "\n" for line in lines))
        print(f"route_markers: wrote {len(judged)} markers to {table}: {counts['false']} false, {counts['open']} misses")
        return 0
    if not table.is_file():
        fail(f"no table {table}")
    listed = {}
    for line in table.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        parts = [part.strip() for part in line.split(" | ")]
        if len(parts) < 3 or parts[0] not in ("false", "miss"):
            fail(f"unparsed line in {table}: {line}")
        if parts[0] == "miss" and (len(parts) < 4 or len(parts[-1].split()) < 3):
            fail(f"a miss without its cause in {table}: {line}")
        listed[parts[1]] = parts[0]
    failures = []
    for marker, verdict, why in judged:
        key = line_of(marker)
        if key not in listed:
            failures.append(f"FAIL  not listed: {key} (judged {verdict}: {why})")
        elif listed[key] == "false" and verdict != "false":
            failures.append(f"FAIL  listed false but judged {verdict}: {key} ({why})")
    by_class = collections.Counter(listed[line_of(m)] for m, verdict, _ in judged
                                   if line_of(m) in listed and (listed[line_of(m)] == "miss" or verdict == "false"))
    gone = len(set(listed) - {line_of(m) for m, _, _ in judged})
    for failure in failures:
        print(failure)
    summary = (f"{len(judged)} markers: {by_class['false']} listed false and judged false, {by_class['miss']} listed as misses, "
               f"{len(failures)} failing; {gone} listed markers not found")
    print(f"route_markers: {'FAIL' if failures else 'PASS'}, {summary}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
