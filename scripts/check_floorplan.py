# =============================================================================
# check_floorplan.py
# Bank floorplan and scan targets on the placed design
# =============================================================================

# Run as: openroad -python -exit scripts/check_floorplan.py [placed.odb|placed.def]

import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONFIG = ROOT / "flow" / "mtu_bank" / "physical.mk"
LIMITS = ROOT / "signoff" / "mtu_bank.limits.toml"
PLATFORM = ROOT / "build" / "platform" / "asap7"
DEFAULT_INPUT = ROOT / "build" / "mtu_bank" / "7_place.odb"

LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
    "lef/fakeram7_256x34.lef",
]

PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
MACRO_NAME = re.compile(r"u_(tag|data)_w(\d)(?:_(lo|hi))?")


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_settings():
    settings = {}
    for line in CONFIG.read_text().splitlines():
        match = re.match(r"^([A-Z_]+)\s*=\s*(\S.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    wanted = ["CORE_UTILIZATION", "UTILIZATION_MARGIN", "MACRO_HALO", "PIN_LAYER",
              "MAX_ROUTING_LAYER", "SCAN_CHAINS", "SCAN_MAX_LENGTH"]
    missing = [key for key in wanted if key not in settings]
    if missing:
        raise Unreadable(f"{CONFIG} sets no {', '.join(missing)}")
    return settings


def read_design(path):
    import odb

    if not path.is_file():
        raise Unreadable(f"no such file {path}")
    db = odb.dbDatabase.create()
    if path.suffix == ".odb":
        odb.read_db(db, str(path))
    elif path.suffix == ".def":
        for lef in LEFS:
            if not (PLATFORM / lef).is_file():
                raise Unreadable(f"no LEF {PLATFORM / lef}")
            odb.read_lef(db, str(PLATFORM / lef))
        odb.read_def(db.getTech(), str(path))
    else:
        raise Unreadable(f"{path} is neither .odb nor .def")
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None or len(block.getInsts()) == 0:
        raise Unreadable(f"{path} holds no placed design")
    return block


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def area(box):
    return float(box.dx()) * float(box.dy())


def overlaps(a, b):
    return (a.xMin() < b.xMax() and b.xMin() < a.xMax() and
            a.yMin() < b.yMax() and b.yMin() < a.yMax())


def check_utilization(block, settings, report):
    core = block.getCoreArea()
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        used += float(master.getWidth()) * float(master.getHeight())
    utilization = 100.0 * used / area(core)
    target = float(settings["CORE_UTILIZATION"])
    margin = float(settings["UTILIZATION_MARGIN"])
    report("utilization", abs(utilization - target) <= margin,
           f"{utilization:.1f}% of the core, target {target:.0f} +-{margin:.0f}")


def check_keepouts(block, settings, report):
    dbu = block.getDbUnitsPerMicron()
    halo = round(float(settings["MACRO_HALO"]) * dbu)
    zones = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            zones.append((inst.getName(), box.xMin() - halo, box.yMin() - halo,
                          box.xMax() + halo, box.yMax() + halo))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                intruders.append(f"{inst.getName()} in the halo of {name}")
                break
    report("keep-outs", not intruders and len(zones) > 0,
           f"{len(zones)} macros, {len(intruders)} cells inside a {settings['MACRO_HALO']} um halo"
           + "".join(f"\n    {line}" for line in intruders[:10]))


def check_pins(block, settings, report):
    die = block.getDieArea()
    layer = settings["PIN_LAYER"]
    wrong = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        pins = bterm.getBPins()
        if not pins:
            wrong.append(f"{bterm.getName()} has no pin")
            continue
        for pin in pins:
            if pin.getPlacementStatus() in ("NONE", "UNPLACED"):
                wrong.append(f"{bterm.getName()} is not placed")
            for box in pin.getBoxes():
                if box.yMax() != die.yMax():
                    wrong.append(f"{bterm.getName()} is not on the north edge "
                                 f"(y {box.yMax() / block.getDbUnitsPerMicron():.3f} um)")
                elif box.getTechLayer().getName() != layer:
                    wrong.append(f"{bterm.getName()} is on {box.getTechLayer().getName()}, not {layer}")
    report("pin sides", not wrong and count > 0,
           f"{count} signal pins, {len(wrong)} off the north edge or off {layer}"
           + "".join(f"\n    {line}" for line in wrong[:10]))


def check_macros(block, report):
    core = block.getCoreArea()
    columns = {}
    wrong = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        match = MACRO_NAME.search(inst.getName())
        if not match:
            wrong.append(f"{inst.getName()} is no way macro")
            continue
        kind, way, half = match.group(1), int(match.group(2)), match.group(3)
        slot = "tag" if kind == "tag" else half
        columns.setdefault(way, {})[slot] = inst
        expected = "MY" if way % 2 == 0 else "R0"
        if inst.getOrient() != expected:
            wrong.append(f"{inst.getName()} is {inst.getOrient()}, planned {expected}")
    for way in range(4):
        column = columns.get(way, {})
        if set(column) != {"lo", "hi", "tag"}:
            wrong.append(f"way {way} has {sorted(column)}, planned lo, hi and tag")
            continue
        lo, hi, tag = (column[slot].getBBox() for slot in ("lo", "hi", "tag"))
        if lo.yMin() != core.yMin():
            wrong.append(f"way {way} is not flush with the south core edge")
        if not (lo.yMax() <= hi.yMin() and hi.yMax() <= tag.yMin()):
            wrong.append(f"way {way} is not stacked lo, hi, tag from the south")
    report("macro orientation", not wrong and len(columns) == 4,
           f"{sum(len(c) for c in columns.values())} macros in {len(columns)} way columns"
           + "".join(f"\n    {line}" for line in wrong[:12]))


def check_supplies(block, report):
    core = block.getCoreArea()
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or not net.isSpecial() or net.getSigType() != iterm.getSigType():
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    outside = []
    for inst in block.getInsts():
        box = inst.getBBox()
        if inst.getMaster().isBlock() and not (
                core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and
                core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            outside.append(inst.getName())
    placed = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    crossing = [f"{a.getName()} and {b.getName()}"
                for index, a in enumerate(placed) for b in placed[index + 1:]
                if overlaps(a.getBBox(), b.getBBox())]
    wrong = [f"{pin} on no supply net" for pin in loose[:8]]
    wrong += [f"{name} outside the core" for name in outside]
    wrong += [f"{pair} overlap" for pair in crossing]
    report("supplies, macros", not loose and not outside and not crossing,
           f"{len(loose)} unconnected supply pins, {len(outside)} macros outside the core, "
           f"{len(crossing)} overlapping macro pairs"
           + "".join(f"\n    {line}" for line in wrong[:12]))


def downstream(net, depth=0):
    """Scan inputs and ports reached from a net through buffers and inverters."""
    found = []
    if net is None or depth > 20:
        return found
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
            found.append(("port", bterm))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        if name.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
            found.append(("flop", inst))
        elif PASS_THROUGH.match(name):
            for output in inst.getITerms():
                if output.isOutputSignal():
                    found += downstream(output.getNet(), depth + 1)
    return found


def clock_source(net, depth=0):
    if net is None or depth > 50:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            return clock_source(inst.findITerm("CLK").getNet(), depth + 1)
        if PASS_THROUGH.match(name):
            for source in inst.getITerms():
                if source.isInputSignal():
                    return clock_source(source.getNet(), depth + 1)
    return None


def check_scan(block, settings, report):
    chains = int(settings["SCAN_CHAINS"])
    limit = int(settings["SCAN_MAX_LENGTH"])
    flops = {inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"^(DFF|DHL|DLL)", inst.getMaster().getName())]
    wrong = [f"{name} is not a scan flop" for name in plain[:5]]
    stitched = set()
    lengths = []
    for c in range(chains):
        start = block.findBTerm(f"scan_in[{c}]")
        end = block.findBTerm(f"scan_out[{c}]")
        if start is None or end is None:
            wrong.append(f"chain {c} has no scan_in[{c}] or scan_out[{c}] port")
            continue
        length = 0
        domains = set()
        net = start.getNet()
        while True:
            reached = downstream(net)
            if len(reached) != 1:
                wrong.append(f"chain {c} forks or breaks after {length} flops "
                             f"({len(reached)} successors)")
                break
            kind, item = reached[0]
            if kind == "port":
                if item.getName() != end.getName():
                    wrong.append(f"chain {c} ends on {item.getName()}")
                break
            if item.getName() in stitched:
                wrong.append(f"chain {c} loops at {item.getName()}")
                break
            stitched.add(item.getName())
            length += 1
            domains.add(clock_source(item.findITerm("CLK").getNet()))
            net = item.findITerm("QN").getNet()
        lengths.append(length)
        if length == 0 or length > limit:
            wrong.append(f"chain {c} holds {length} flops, limit {limit}")
        if len(domains) > 1 or None in domains:
            wrong.append(f"chain {c} crosses clock sources {sorted(str(d) for d in domains)}")
    missing = flops - stitched
    if missing:
        wrong.append(f"{len(missing)} scan flops on no chain, for example {sorted(missing)[0]}")
    report("scan chains", not wrong and len(lengths) == chains,
           f"{chains} chains of {lengths} flops, {len(flops)} scan flops in the design"
           + "".join(f"\n    {line}" for line in wrong[:10]))


def check_layers(block, settings, report, from_def):
    limits = tomllib.loads(LIMITS.read_text())
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    tech = block.getTech()
    top = tech.findLayer(top_layer).getRoutingLevel()
    supply = tech.findLayer(supply_layer).getRoutingLevel()
    wrong = []
    if settings["MAX_ROUTING_LAYER"] != top_layer:
        wrong.append(f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, the limit is {top_layer}")
    # A DEF carries no routing-layer setting, so there only physical.mk, the pins
    # and the straps are held to the limit.
    stored = block.getMaxRoutingLayer()
    if stored != top and not (stored < 0 and from_def):
        wrong.append(f"the placed design routes up to level {stored}, not {top_layer}")
    for bterm in block.getBTerms():
        ceiling = supply if bterm.getSigType() in ("POWER", "GROUND") else top
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > ceiling:
                    wrong.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > supply:
                    wrong.append(f"{net.getName()} has a strap on {layer.getName()}")
                    break
    report("routing layers", not wrong,
           f"signals up to {top_layer}, supply up to {supply_layer}"
           + (" (setting from physical.mk, the DEF has none)" if stored < 0 and from_def else "")
           + "".join(f"\n    {line}" for line in wrong[:10]))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    path = Path(sys.argv[1]) if len(sys.argv) > 1 else DEFAULT_INPUT
    results = []

    def report(name, ok, detail):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'}  {name:18s} {detail}")

    try:
        settings = read_settings()
        block = read_design(path)
        check_utilization(block, settings, report)
        check_keepouts(block, settings, report)
        check_pins(block, settings, report)
        check_macros(block, report)
        check_supplies(block, report)
        check_scan(block, settings, report)
        check_layers(block, settings, report, path.suffix == ".def")
    except Exception as error:
        print(f"FAIL  cannot check {path}: {error}")
        return 2

    print(f"check_floorplan: {results.count(False)} of {len(results)} checks failed on {path}")
    return 0 if all(results) else 1


sys.exit(main())
