#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py : placed or routed level against its own targets
# =============================================================================

import argparse
import os
import pathlib
import re
import subprocess
import sys
import tempfile
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
UTILIZATION = {"sgc_lane": 0.52, "sgc_ctrl": 0.54}
UTILIZATION_TOLERANCE = 0.03       # absolute, either side
KEEPOUT_SIDE = 20.0
KEEPOUT_CLEARANCE = 10.0
CHANNEL_MAX = 12.0
ASPECT = 3.0
ASPECT_TOLERANCE = 0.10            # relative
CHAIN_MAX = 1500
SLVT_MAX = 0.35
CHAIN_HOPS = 64                    # buffers between two flops of a chain
TABLE_CHANNEL = (12.0, 18.0)       # pin edge to pin edge of a facing pair
MACRO_PIN_CLEARANCE = 5.0          # free core in front of a macro's pins
CENTRE_WINDOW = 0.10               # of the edge length, either side of centre

LEVELS = ["sgc_ctrl", "sgc_lane", "sgc_top"]
POWER_ONLY = {"sgc_top": ["M8", "M9"]}

# First matching pattern gives a port's edge.
PIN_SIDES = {
    "sgc_lane": [
        (r"(rdq|rsp[01]|wr[01]|ack[01])_", "south"),
        (r"(ctl|cfg|evt)_", "north"),
        (r"(clk|rst_n|scan_en|scan_in|scan_out)\b", "north"),
    ],
    "sgc_ctrl": [
        (r"(desc|cpl|ord_req|ord_gnt|tab|cfg|status|evt)_?", "west"),
        (r"lane_", "east"),
        (r"(clk|rst_n|scan_en|scan_in|scan_out)\b", "south"),
    ],
    "sgc_top": [
        (r"fab[01]_", "south"),
        (r"(desc|cpl|ord_req|ord_gnt|axil)_", "west"),
        (r"(clk|rst_n|scan_en|scan_in|scan_out)\b", "south"),
    ],
}
CENTRED = r"(clk|rst_n)$"

FAULTS = ["pin", "orientation", "keepout", "layers", "aspect", "slvt", "utilization", "channels",
          "wires", "chains", "chainlist"]


# -----------------------------------------------------------------------------
# Settings, read through make itself
# -----------------------------------------------------------------------------
def read_settings(config, names):
    platform = FLOW_HOME / "platforms" / "asap7"
    text = (f"include {config}\n"
            f"PLATFORM_DIR ?= {platform}\n"
            f"-include {platform}/config.mk\n"
            "print:\n" + "".join(f"\t@echo '{n}=$({n})'\n" for n in names))
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as handle:
        handle.write(text)
    try:
        run = subprocess.run(["make", "-s", "-f", handle.name, f"FLOW_HOME={FLOW_HOME}", "print"],
                             capture_output=True, text=True, timeout=60, cwd=ROOT)
    finally:
        os.unlink(handle.name)
    if run.returncode != 0:
        raise RuntimeError(f"make could not read {config}: {run.stderr.strip()}")
    values = {}
    for line in run.stdout.splitlines():
        name, _, value = line.partition("=")
        values[name] = value.strip()
    return values


# The routing layers stand in the level's limits file.
def read_layers(level):
    path = ROOT / "signoff" / f"{level}.limits.toml"
    with open(path, "rb") as handle:
        routing = tomllib.load(handle).get("routing", {})
    if "top_layer" not in routing or "top_supply_layer" not in routing:
        raise RuntimeError(f"{path} has no [routing] top_layer and top_supply_layer")
    return routing["top_layer"], routing["top_supply_layer"]


# -----------------------------------------------------------------------------
# Database queries
# -----------------------------------------------------------------------------
class Design:
    def __init__(self, odb, path):
        self.odb = odb
        self.db = odb.dbDatabase.create()
        if odb.read_db(self.db, str(path)) is None:
            raise RuntimeError(f"cannot read {path}")
        self.block = self.db.getChip().getBlock()
        self.tech = self.db.getTech()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.block.getDieArea()
        self.core = self.block.getCoreArea()

    def um(self, value):
        return value / self.dbu

    def macros(self):
        return [i for i in self.block.getInsts() if i.getMaster().isBlock()]

    def cells(self):
        return [i for i in self.block.getInsts() if not i.getMaster().isBlock()]

    # standard cells without fill, taps and decaps
    def logic(self):
        return [i for i in self.cells() if not physical_only(i.getMaster())]

    def close(self):
        self.odb.dbDatabase.destroy(self.db)


def physical_only(master):
    return (master.isFiller() or master.isEndCap()
            or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")))


def edge_of(design, box):
    die = design.die
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def pin_box(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box
    return None


def macro_pin_side(inst):
    box = inst.getBBox()
    xs = []
    ys = []
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        xs.append((pin.xMin() + pin.xMax()) / 2)
        ys.append((pin.yMin() + pin.yMax()) / 2)
    if not xs:
        return None
    x = sum(xs) / len(xs)
    y = sum(ys) / len(ys)
    distances = {
        "west": x - box.xMin(), "east": box.xMax() - x,
        "south": y - box.yMin(), "north": box.yMax() - y,
    }
    return min(distances, key=distances.get)


def rect(odb, box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def gap(a, b):
    dx = max(a.xMin() - b.xMax(), b.xMin() - a.xMax(), 0)
    dy = max(a.yMin() - b.yMax(), b.yMin() - a.yMax(), 0)
    return (dx * dx + dy * dy) ** 0.5


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
def check_outline(design, level, settings):
    want_die = [float(v) for v in settings.get("DIE_AREA", "").split()]
    want_core = [float(v) for v in settings.get("CORE_AREA", "").split()]
    if len(want_die) != 4 or len(want_core) != 4:
        return "FAIL", "DIE_AREA or CORE_AREA is not set in the flow's settings"
    die = [design.um(v) for v in (design.die.xMin(), design.die.yMin(), design.die.xMax(), design.die.yMax())]
    core = [design.um(v) for v in (design.core.xMin(), design.core.yMin(), design.core.xMax(), design.core.yMax())]
    if any(abs(a - b) > 0.001 for a, b in zip(die, want_die)):
        return "FAIL", f"die {die} differs from DIE_AREA {want_die}"
    if any(abs(a - b) > 0.3 for a, b in zip(core, want_core)):
        return "FAIL", f"core {core} differs from CORE_AREA {want_core}"
    return "PASS", f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um as set"


def hard_blockages(design):
    return [b for b in design.block.getBlockages() if not b.isSoft()]


def utilization(design):
    cells = sum(i.getMaster().getArea() for i in design.logic())
    macros = sum(i.getMaster().getArea() for i in design.macros())
    core = design.core.dx() * design.core.dy()
    kept = sum(b.getBBox().getDX() * b.getBBox().getDY() for b in hard_blockages(design))
    return (cells + macros) / (core - kept), cells, macros


def check_utilization(design, level):
    target = UTILIZATION[level]
    value, cells, macros = utilization(design)
    detail = (f"{100 * value:.1f}% ((cells {design.um(design.um(cells)):.0f} + macros "
              f"{design.um(design.um(macros)):.0f} um2) / core less keep-out), "
              f"target {100 * target:.0f} +/- {100 * UTILIZATION_TOLERANCE:.0f}")
    return ("PASS" if abs(value - target) <= UTILIZATION_TOLERANCE else "FAIL"), detail


# A routed level holds the tree, repair and hold cells, so the starting
# figure is taken from its floorplan database, whose core must be the final one.
def check_start_utilization(design, start, level):
    target = UTILIZATION[level]
    value, cells, macros = utilization(start)
    final, _, _ = utilization(design)
    problems = []
    if (start.core.xMin(), start.core.yMin(), start.core.xMax(), start.core.yMax()) != \
            (design.core.xMin(), design.core.yMin(), design.core.xMax(), design.core.yMax()):
        problems.append("the core differs from the floorplan's")
    if abs(value - target) > UTILIZATION_TOLERANCE:
        problems.append(f"start {100 * value:.1f}%, target {100 * target:.0f} +/- {100 * UTILIZATION_TOLERANCE:.0f}")
    detail = (f"start {100 * value:.1f}% (floorplan cells {start.um(start.um(cells)):.0f} + macros "
              f"{start.um(start.um(macros)):.0f} um2, target {100 * target:.0f} +/- "
              f"{100 * UTILIZATION_TOLERANCE:.0f}), final {100 * final:.1f}%")
    if problems:
        return "FAIL", "; ".join(problems) + f"; {detail}"
    return "PASS", detail


# ASAP7 names a cell's flavour in its last suffix: _L, _R or _SL.
def check_slvt(design):
    cells = design.logic()
    if not cells:
        return "FAIL", "no standard cells found"
    slvt = sum(1 for i in cells if i.getMaster().getName().endswith("_SL"))
    share = slvt / len(cells)
    detail = f"{slvt} of {len(cells)} standard cells SLVT, {100 * share:.2f}% (at most {100 * SLVT_MAX:.0f}%)"
    return ("PASS" if share <= SLVT_MAX else "FAIL"), detail


def check_pins(design, level):
    rules = [(re.compile(p), side) for p, side in PIN_SIDES[level]]
    wrong = []
    unplaced = []
    counted = 0
    for bterm in design.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        want = next((side for pattern, side in rules if pattern.match(name)), None)
        box = pin_box(bterm)
        if box is None or want is None:
            unplaced.append(name)
            continue
        counted += 1
        side = edge_of(design, box)
        if side != want:
            wrong.append(f"{name} on {side}, wants {want}")
            continue
        if re.match(CENTRED, name):
            along = (box.xMin() + box.xMax()) / 2 if side in ("south", "north") else (box.yMin() + box.yMax()) / 2
            if side in ("south", "north"):
                low, high = design.die.xMin(), design.die.xMax()
            else:
                low, high = design.die.yMin(), design.die.yMax()
            if abs(along - (low + high) / 2) > CENTRE_WINDOW * (high - low):
                wrong.append(f"{name} is {design.um(abs(along - (low + high) / 2)):.1f} um off the centre of its edge")
    if level == "sgc_top":
        wrong += top_fabric_spans(design)
    if unplaced:
        return "FAIL", f"{len(unplaced)} ports without a pin or an edge rule, first {unplaced[0]}"
    if wrong:
        return "FAIL", f"{len(wrong)} misplaced, first: {wrong[0]}"
    return "PASS", f"{counted} pins on their edges"


def top_fabric_spans(design):
    lanes = {}
    for inst in design.macros():
        found = re.search(r"u_lane([0-3])$", inst.getName())
        if found:
            lanes[int(found.group(1))] = inst.getBBox()
    wrong = []
    for port, lane in (("fab0_", 1), ("fab1_", 2)):
        if lane not in lanes:
            return [f"u_lane{lane} not found"]
        span = lanes[lane]
        for bterm in design.block.getBTerms():
            if bterm.getName().startswith(port):
                box = pin_box(bterm)
                if box is None or box.xMin() < span.xMin() or box.xMax() > span.xMax():
                    wrong.append(f"{bterm.getName()} is not under u_lane{lane}")
    return wrong


def check_macros(design, level):
    problems = []
    core = design.core
    macros = design.macros()
    for inst in macros:
        box = inst.getBBox()
        if not (design.die.xMin() <= box.xMin() and box.xMax() <= design.die.xMax()
                and design.die.yMin() <= box.yMin() and box.yMax() <= design.die.yMax()):
            problems.append(f"{inst.getName()} leaves the die")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{inst.getName()} is not fixed")
        for other in macros:
            if other.getName() < inst.getName() and overlaps(box, other.getBBox()):
                problems.append(f"{inst.getName()} overlaps {other.getName()}")
        if level == "sgc_top":
            continue

        side = macro_pin_side(inst)
        room = {"west": box.xMin() - core.xMin(), "east": core.xMax() - box.xMax(),
                "south": box.yMin() - core.yMin(), "north": core.yMax() - box.yMax()}[side]
        if design.um(room) < MACRO_PIN_CLEARANCE:
            problems.append(f"{inst.getName()} faces the {side} core edge")
        centre_x = (box.xMin() + box.xMax()) / 2
        middle = (core.xMin() + core.xMax()) / 2
        if level == "sgc_lane":
            want = "east" if centre_x < middle else "west"
            if side != want:
                problems.append(f"{inst.getName()} pins face {side}, not {want} toward the rotator")
        if level == "sgc_ctrl" and "u_descq" in inst.getName() and side != "east":
            problems.append(f"{inst.getName()} pins face {side}, not east")
        problems += off_track_pins(design, inst)

    if level == "sgc_ctrl":
        problems += table_pairs(design)
    if problems:
        return "FAIL", f"{len(problems)} problems, first: {problems[0]}"
    if level == "sgc_top":
        return "PASS", f"{len(macros)} partitions fixed inside the die, no overlap"
    return "PASS", f"{len(macros)} macros fixed, on tracks, pins toward the logic"


def off_track_pins(design, inst):
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        layer = mterm.getMPins()[0].getGeometry()[0].getTechLayer()
        grid = design.block.findTrackGrid(layer)
        if grid is None:
            return [f"no track grid on {layer.getName()}"]
        box = iterm.getBBox()
        if layer.getDirection() == "HORIZONTAL":
            centre, tracks = (box.yMin() + box.yMax()) // 2, grid.getGridY()
        else:
            centre, tracks = (box.xMin() + box.xMax()) // 2, grid.getGridX()
        if centre not in set(tracks):
            return [f"{inst.getName()}/{mterm.getName()} is off the {layer.getName()} tracks"]
    return []


def table_pairs(design):
    tables = {}
    for inst in design.macros():
        found = re.search(r"u_tab_([ab])_(lo|hi)", inst.getName())
        if found:
            tables.setdefault(found.group(1), []).append(inst)
    problems = []
    for copy in ("a", "b"):
        pair = sorted(tables.get(copy, []), key=lambda i: i.getBBox().xMin())
        if len(pair) != 2:
            problems.append(f"table copy {copy} is not a pair")
            continue
        west, east = pair
        if (macro_pin_side(west), macro_pin_side(east)) != ("east", "west"):
            problems.append(f"table pair {copy} does not face its channel")
        width = design.um(east.getBBox().xMin() - west.getBBox().xMax())
        if not TABLE_CHANNEL[0] <= width <= TABLE_CHANNEL[1]:
            problems.append(f"table pair {copy} channel is {width:.1f} um")
        if design.core.yMax() - max(west.getBBox().yMax(), east.getBBox().yMax()) > design.dbu:
            problems.append(f"table pair {copy} is not on the north edge")
    return problems


def check_keepout(design):
    side = KEEPOUT_SIDE * design.dbu
    found = [rect(design.odb, b.getBBox()) for b in hard_blockages(design)
             if abs(b.getBBox().getDX() - side) <= 0.1 * design.dbu
             and abs(b.getBBox().getDY() - side) <= 0.1 * design.dbu]
    if len(found) != 1:
        return "FAIL", f"{len(found)} hard placement blockages of {KEEPOUT_SIDE:.0f} x {KEEPOUT_SIDE:.0f} um"
    keep = found[0]
    core = design.core
    problems = []
    if keep.xMin() < (core.xMin() + core.xMax()) / 2 or keep.yMax() > (core.yMin() + core.yMax()) / 2:
        problems.append("not inside the south-east quadrant")
    for inst in design.macros():
        if design.um(gap(keep, inst.getBBox())) < KEEPOUT_CLEARANCE:
            problems.append(f"{design.um(gap(keep, inst.getBBox())):.1f} um from {inst.getName()}")
    inside = [i.getName() for i in design.block.getInsts() if overlaps(keep, i.getBBox())]
    if inside:
        problems.append(f"{len(inside)} instances inside, first {inside[0]}")
    blocked = set()
    for obstruction in design.block.getObstructions():
        box = obstruction.getBBox()
        if (box.xMin() <= keep.xMin() and box.yMin() <= keep.yMin()
                and box.xMax() >= keep.xMax() and box.yMax() >= keep.yMax()):
            blocked.add(box.getTechLayer().getName())
    missing = [f"M{n}" for n in range(1, 7) if f"M{n}" not in blocked]
    if missing:
        problems.append(f"no routing obstruction on {', '.join(missing)}")
    wires = wires_inside(design, keep, [f"M{n}" for n in range(1, 7)])
    if wires:
        problems.append(f"{len(wires)} wires on M1 to M6 inside, first on net {wires[0]}")
    if problems:
        return "FAIL", "; ".join(problems)
    return "PASS", (f"{KEEPOUT_SIDE:.0f} x {KEEPOUT_SIDE:.0f} um at ({design.um(keep.xMin()):.2f}, "
                    f"{design.um(keep.yMin()):.2f}), empty, M1 to M6 blocked")


def wire_shapes(design, net):
    odb = design.odb
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                yield box.getTechLayer().getName(), box
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                continue
            yield shape.layer.getName(), shape.shape


def wires_inside(design, area, layers):
    found = []
    for net in design.block.getNets():
        for layer, box in wire_shapes(design, net):
            if layer in layers and overlaps(area, box):
                found.append(net.getName())
                break
    return found


def check_layers(design, level, settings, routed=False):
    problems = []
    want, supply_top = read_layers(level)
    if settings.get("MAX_ROUTING_LAYER") != want:
        problems.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER') or 'unset'}, not {want}")
    order = {layer.getName(): layer.getRoutingLevel() for layer in design.tech.getLayers()
             if layer.getType() == "ROUTING"}
    top_signal = order[want]
    top_supply = order[supply_top]
    for bterm in design.block.getBTerms():
        box = pin_box(bterm)
        if box is None:
            continue
        layer = box.getTechLayer().getName()
        supply = bterm.getSigType() in ("POWER", "GROUND")
        if not supply and order[layer] > top_signal:
            problems.append(f"pin {bterm.getName()} on {layer}")
        if supply and layer != supply_top:
            problems.append(f"supply pin {bterm.getName()} on {layer}, not {supply_top}")
    supply_layers = set()
    routed_nets = 0
    for net in design.block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        if not supply and net.getWire() is not None:
            routed_nets += 1
        for layer, _ in wire_shapes(design, net):
            if supply:
                supply_layers.add(layer)
                if order[layer] > top_supply:
                    problems.append(f"supply wire of {net.getName()} on {layer}")
            elif order[layer] > top_signal:
                problems.append(f"signal net {net.getName()} on {layer}")
    for layer in POWER_ONLY.get(level, []):
        if layer not in supply_layers:
            problems.append(f"no power straps on {layer}")
    # A routed level without signal wires has nothing to judge.
    if routed and routed_nets == 0:
        problems.append("no routed signal wires")
    if problems:
        return "FAIL", f"{len(problems)} problems, first: {problems[0]}"
    detail = f"signals to {want}, supplies to {supply_top}"
    if routed:
        detail += f", {routed_nets} routed signal nets"
    if level in POWER_ONLY:
        detail += f", {' and '.join(POWER_ONLY[level])} power only"
    return "PASS", detail


def check_top_outline(design):
    width = design.um(design.die.dx())
    height = design.um(design.die.dy())
    aspect = width / height
    status = "PASS" if abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE else "FAIL"
    return status, f"{width:.1f} x {height:.1f} um, {aspect:.2f}:1, target {ASPECT:.0f}:1 +/- {100 * ASPECT_TOLERANCE:.0f}%"


def check_channels(design):
    parts = sorted((i.getBBox() for i in design.macros()), key=lambda b: b.xMin())
    if len(parts) != 5:
        return "FAIL", f"{len(parts)} partitions placed, expected 5"
    widths = [design.um(b.xMin() - a.xMax()) for a, b in zip(parts, parts[1:])]
    north = design.um(design.die.yMax() - max(p.yMax() for p in parts))
    west = design.um(parts[0].xMin() - design.die.xMin())
    south = design.um(min(p.yMin() for p in parts) - design.die.yMin())
    bad = [w for w in widths + [north] if w > CHANNEL_MAX or w <= 0]
    detail = (f"channels {', '.join(f'{w:.2f}' for w in widths)} um, north {north:.2f} um "
              f"(at most {CHANNEL_MAX:.0f}); west strip {west:.1f} um, south strip {south:.1f} um")
    return ("FAIL" if bad else "PASS"), detail


# ASAP7 flops: SDF* are the scan flops, DFF* and ASYNC_DFF* the plain ones.
def check_scan(design, chain_list=None, stitched=False):
    plain = [i for i in design.cells() if re.match(r"(ASYNC_)?DFF", i.getMaster().getName())]
    scan = [i for i in design.cells() if i.getMaster().getName().startswith("SDF")]
    if plain:
        every = ("FAIL", f"{len(plain)} of {len(plain) + len(scan)} flops are not scan flops, "
                         f"first {plain[0].getName()} ({plain[0].getMaster().getName()})")
    elif not scan:
        every = ("FAIL", "no flops found")
    else:
        every = ("PASS", f"all {len(scan)} flops are scan flops")
    return every, check_chains(design, scan, chain_list, stitched)


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# Where a flop's scan input comes from, through buffers, inverters and
# lockup latches: ("port", name), ("flop", name) or ("none", reason), with the
# latches passed on the way, nearest first.
def scan_source(flop):
    net = flop.findITerm("SI").getNet()
    latches = []
    for _ in range(CHAIN_HOPS):
        if net is None:
            return "none", "unconnected", latches
        ports = [b.getName() for b in net.getBTerms()
                 if b.getSigType() not in ("POWER", "GROUND") and b.getIoType() == "INPUT"]
        if ports:
            return "port", ports[0], latches
        driver = driver_of(net)
        if driver is None:
            return "none", "undriven", latches
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDF"):
            return "flop", inst.getName(), latches
        if master.startswith("TIE"):
            return "none", "tied", latches
        if master.startswith("DLL"):
            latches.append(inst.getName())
            net = inst.findITerm("D").getNet()
            continue
        inputs = [i for i in inst.getITerms() if i.isInputSignal()]
        if len(inputs) != 1:
            return "none", f"behind {inst.getName()} ({master})", latches
        net = inputs[0].getNet()
    return "none", f"more than {CHAIN_HOPS} cells", latches


def read_chain_list(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            found = re.fullmatch(r"(\d+) (flop|lockup) (\S+)", text)
            if not found:
                raise RuntimeError(f"{path} line {number} is not understood: {text}")
            chains.setdefault(int(found.group(1)), []).append((found.group(2), found.group(3)))
    if not chains:
        raise RuntimeError(f"{path} lists no chain")
    return chains


def check_chains(design, scan, chain_list=None, stitched=False):
    if not scan:
        return "FAIL", "no scan flops"
    sources = {}
    unchained = []
    for flop in scan:
        kind, name, latches = scan_source(flop)
        # Before stitching, each SI is tied to a constant or to its own QN.
        if kind == "none" or name == flop.getName():
            unchained.append((flop.getName(), name))
        else:
            sources[flop.getName()] = (kind, name, latches)
    if len(unchained) == len(scan):
        status = "FAIL" if stitched else "OPEN"
        return status, f"not yet stitched: no SI of the {len(scan)} scan flops comes from a chain"
    if unchained:
        flop, reason = unchained[0]
        return "FAIL", f"{len(unchained)} of {len(scan)} scan flops are not on a chain, first {flop} ({reason})"

    heads = {}
    successor = {}
    for flop, (kind, name, latches) in sources.items():
        table = heads if kind == "port" else successor
        if name in table:
            return "FAIL", f"{name} feeds the scan inputs of {table[name][0]} and {flop}"
        table[name] = (flop, latches)

    chains = {}
    chained = 0
    for port, (flop, latches) in heads.items():
        entries = [("lockup", latch) for latch in reversed(latches)] + [("flop", flop)]
        while flop in successor:
            flop, latches = successor[flop]
            entries += [("lockup", latch) for latch in reversed(latches)] + [("flop", flop)]
        chains[port] = entries
        chained += sum(1 for kind, _ in entries if kind == "flop")
    if chained != len(sources):
        return "FAIL", f"{len(sources) - chained} scan flops lie on a loop that reaches no scan input"

    lengths = {port: sum(1 for kind, _ in entries if kind == "flop") for port, entries in chains.items()}
    longest = max(lengths, key=lengths.get)
    problems = []
    if lengths[longest] > CHAIN_MAX:
        problems.append(f"{longest} heads {lengths[longest]} flops")
    detail = f"{len(chains)} chains, longest {lengths[longest]} flops from {longest} (at most {CHAIN_MAX})"

    # The stitcher's own list must name the traced chains exactly.
    if chain_list is not None:
        traced = {}
        for port, entries in chains.items():
            found = re.fullmatch(r"scan_in\[(\d+)\]", port)
            traced[int(found.group(1)) if found else port] = entries
        for bit, entries in sorted(chain_list.items()):
            flops = sum(1 for kind, _ in entries if kind == "flop")
            if flops > CHAIN_MAX:
                problems.append(f"chain {bit} lists {flops} flops")
            if bit not in traced:
                problems.append(f"chain {bit} of the list is not traced from scan_in[{bit}]")
            elif traced[bit] != entries:
                place = next((n for n, (a, b) in enumerate(zip(traced[bit], entries)) if a != b),
                             min(len(traced[bit]), len(entries)))
                problems.append(f"chain {bit} differs from the list at entry {place + 1} "
                                f"({len(traced[bit])} traced, {len(entries)} listed)")
        for bit in traced:
            if bit not in chain_list:
                problems.append(f"traced chain {bit} is not in the list")
        detail += f"; the chain list names {len(chain_list)} chains"
    if problems:
        return "FAIL", f"{len(problems)} problems, first: {problems[0]}; {detail}"
    return "PASS", detail


# -----------------------------------------------------------------------------
# One level's inputs
# -----------------------------------------------------------------------------
class Run:
    def __init__(self, odb, args, settings):
        self.level = args.level
        self.final = args.final
        self.settings = dict(settings)
        self.design = Design(odb, args.odb)
        self.start = Design(odb, args.start_odb) if args.start_odb else None
        self.chain_list = read_chain_list(args.chains) if args.chains else None

    def close(self):
        self.design.close()
        if self.start is not None:
            self.start.close()


# -----------------------------------------------------------------------------
# Faults for the self-test
# -----------------------------------------------------------------------------
def inject(run, fault):
    design, level, settings = run.design, run.level, run.settings
    odb = design.odb
    if fault == "pin":
        name = {"sgc_lane": "rdq_valid", "sgc_ctrl": "desc_valid", "sgc_top": "fab0_wr_valid"}[level]
        bterm = design.block.findBTerm(name)
        box = pin_box(bterm)
        layer = box.getTechLayer()
        width, height = box.getDX(), box.getDY()
        for bpin in list(bterm.getBPins()):
            odb.dbBPin.destroy(bpin)
        bpin = odb.dbBPin.create(bterm)
        x = (design.die.xMin() + design.die.xMax()) // 2
        odb.dbBox.create(bpin, layer, x, design.die.yMax() - height, x + width, design.die.yMax())
        bpin.setPlacementStatus("FIRM")
        return f"{name} moved to the north edge"
    if fault == "orientation":
        inst = design.macros()[0]
        inst.setPlacementStatus("PLACED")
        inst.setOrient({"R0": "MY", "MY": "R0", "R180": "MX", "MX": "R180"}[inst.getOrient()])
        inst.setPlacementStatus("FIRM")
        return f"{inst.getName()} mirrored"
    if fault == "keepout":
        keep = hard_blockages(design)[0].getBBox()
        inst = next(i for i in design.cells() if i.getMaster().getName().startswith("BUF")
                    or i.getMaster().getName().startswith("INV"))
        inst.setPlacementStatus("PLACED")
        inst.setLocation(keep.xMin() + 2000, keep.yMin() + 2160)
        return f"{inst.getName()} moved into the keep-out"
    if fault == "layers":
        settings["MAX_ROUTING_LAYER"] = "M7" if level != "sgc_top" else "M9"
        return f"MAX_ROUTING_LAYER set to {settings['MAX_ROUTING_LAYER']}"
    if fault == "aspect":
        die = design.die
        design.block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMax() + 60 * design.dbu))
        design.die = design.block.getDieArea()
        return "die made 60 um taller"
    if fault == "slvt":
        swapped = 0
        for inst in design.logic():
            name = inst.getMaster().getName()
            twin = design.db.findMaster(re.sub(r"_(L|R)$", "_SL", name))
            if twin is not None and twin.getName() != name:
                inst.swapMaster(twin)
                swapped += 1
        return f"{swapped} cells swapped to their SLVT twins"
    if fault == "utilization":
        target = run.start if run.final else design
        cells = target.logic()
        for inst in cells[::3]:
            odb.dbInst.destroy(inst)
        return f"{len(cells[::3])} of {len(cells)} cells taken out of the {'floorplan' if run.final else 'placed'} database"
    if fault == "channels":
        inst = max(design.macros(), key=lambda i: i.getBBox().xMin())
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + 6 * design.dbu, y)
        inst.setPlacementStatus("FIRM")
        return f"{inst.getName()} moved 6 um east"
    if fault == "wires":
        want, _ = read_layers(level)
        above = next(layer for layer in design.tech.getLayers() if layer.getType() == "ROUTING"
                     and layer.getRoutingLevel() == design.tech.findLayer(want).getRoutingLevel() + 1)
        net = next(n for n in design.block.getNets()
                   if n.getSigType() == "SIGNAL" and len(n.getITerms()) >= 2)
        wire = net.getWire() or odb.dbWire.create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        encoder.newPath(above, "ROUTED")
        x = (design.core.xMin() + design.core.xMax()) // 2
        y = (design.core.yMin() + design.core.yMax()) // 2
        encoder.addPoint(x, y)
        encoder.addPoint(x, y + 2 * design.dbu)
        encoder.end()
        return f"a wire of {net.getName()} drawn on {above.getName()}"
    if fault in ("chains", "chainlist") and run.chain_list is None:
        raise RuntimeError(f"the {fault} fault needs a chain list (--chains, or --final)")
    if fault == "chains":
        first, second = sorted(run.chain_list)[:2]
        tail = [name for kind, name in run.chain_list[first] if kind == "flop"][-1]
        head = [name for kind, name in run.chain_list[second] if kind == "flop"][0]
        scan_in = design.block.findInst(head).findITerm("SI")
        scan_in.disconnect()
        scan_in.connect(design.block.findInst(tail).findITerm("QN").getNet())
        return f"chain {second} joined behind chain {first}"
    if fault == "chainlist":
        bit = sorted(run.chain_list)[0]
        entries = run.chain_list[bit]
        entries[0], entries[1] = entries[1], entries[0]
        return f"the first two entries of chain {bit} swapped in the chain list"
    raise ValueError(fault)


def faults_for(run):
    faults = ["pin", "layers", "wires", "slvt"]
    if run.level == "sgc_top":
        faults += ["aspect", "channels"]
    else:
        faults += ["orientation", "utilization"]
    if run.level == "sgc_ctrl":
        faults.append("keepout")
    if run.chain_list is not None:
        faults += ["chains", "chainlist"]
    return faults


def run_faulted(run, fault):
    design, level = run.design, run.level
    checks = {
        "pin": lambda: check_pins(design, level),
        "orientation": lambda: check_macros(design, level),
        "keepout": lambda: check_keepout(design),
        "layers": lambda: check_layers(design, level, run.settings, run.final),
        "wires": lambda: check_layers(design, level, run.settings, run.final),
        "aspect": lambda: check_top_outline(design),
        "slvt": lambda: check_slvt(design),
        "utilization": lambda: (check_start_utilization(design, run.start, level) if run.final
                                else check_utilization(design, level)),
        "channels": lambda: check_channels(design),
        "chains": lambda: check_scan(design, run.chain_list, run.final)[1],
        "chainlist": lambda: check_scan(design, run.chain_list, run.final)[1],
    }
    status, detail = checks[fault]()
    print(f"{level:9s} {fault:15s} {status:5s} {detail}")
    return status == "FAIL"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
# A check that cannot run fails on its own row, so the others still report.
def guarded(name, check):
    try:
        return (name, *check())
    except Exception as error:
        return (name, "FAIL", f"could not run: {type(error).__name__}: {error}")


def run_checks(run):
    design, level = run.design, run.level
    results = [guarded("outline", lambda: check_outline(design, level, run.settings))]
    if level in UTILIZATION:
        if run.final:
            results.append(guarded("utilization", lambda: check_start_utilization(design, run.start, level)))
        else:
            results.append(guarded("utilization", lambda: check_utilization(design, level)))
    results.append(guarded("SLVT", lambda: check_slvt(design)))
    if level == "sgc_top":
        results.append(guarded("aspect", lambda: check_top_outline(design)))
        results.append(guarded("channels", lambda: check_channels(design)))
    if level == "sgc_ctrl":
        results.append(guarded("keep-out", lambda: check_keepout(design)))
    results.append(guarded("pin sides", lambda: check_pins(design, level)))
    results.append(guarded("macros", lambda: check_macros(design, level)))
    results.append(guarded("routing layers", lambda: check_layers(design, level, run.settings, run.final)))
    try:
        every, chains = check_scan(design, run.chain_list, run.final)
    except Exception as error:
        every = chains = ("FAIL", f"could not run: {type(error).__name__}: {error}")
    results.append(("scan flops", *every))
    results.append(("scan chains", *chains))
    return results


def report(level, results):
    for name, status, detail in results:
        print(f"{level:9s} {name:15s} {status:5s} {detail}")


def main_in_openroad(args):
    import odb
    names = ["DIE_AREA", "CORE_AREA", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"]
    settings = read_settings(args.config, names)
    stage = "final" if args.final else "placed"

    if args.selftest:
        run = Run(odb, args, settings)
        report(args.level, run_checks(run))
        faults = faults_for(run)
        run.close()
        missed = 0
        for fault in faults:
            run = Run(odb, args, settings)
            # A fault counts as caught only where its item passes without it.
            clean = not run_faulted(run, fault)
            what = inject(run, fault)
            caught = clean and run_faulted(run, fault)
            verdict = "caught" if caught else "MISSED" if clean else "NOT JUDGED (fails unfaulted)"
            print(f"{args.level:9s} fault {fault:9s} {verdict}: {what}")
            missed += 0 if caught else 1
            run.close()
        print(f"CHECK_FLOORPLAN {stage} SELFTEST " + ("PASS" if missed == 0 else "FAIL"))
        return 0 if missed == 0 else 1

    run = Run(odb, args, settings)
    if args.inject:
        print(f"injected: {inject(run, args.inject)}")
    results = run_checks(run)
    report(args.level, results)
    statuses = {status for _, status, _ in results}
    verdict = "FAIL" if "FAIL" in statuses else "OPEN" if "OPEN" in statuses else "PASS"
    print(f"CHECK_FLOORPLAN {args.level} {stage} {verdict}")
    return 1 if verdict == "FAIL" else 0


def main():
    parser = argparse.ArgumentParser(description="Hold a placed or routed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--odb", type=pathlib.Path, required=True, help="placed database, or 6_final.odb with --final")
    parser.add_argument("--final", action="store_true",
                        help="the database is routed: chains must be stitched and wires routed")
    parser.add_argument("--start-odb", type=pathlib.Path,
                        help="floorplan database for the starting utilization, default 2_floorplan.odb beside --odb")
    parser.add_argument("--chains", type=pathlib.Path,
                        help="the stitcher's chain list, default scan_chains.txt beside --odb with --final")
    parser.add_argument("--config", type=pathlib.Path, help="flow settings, default flow/LEVEL/config.mk")
    parser.add_argument("--inject", choices=FAULTS, help="apply one fault before checking; the check must fail")
    parser.add_argument("--selftest", action="store_true", help="check, then apply every fault and expect each caught")
    args = parser.parse_args()
    args.config = (args.config or ROOT / "flow" / args.level / "config.mk").resolve()
    args.odb = args.odb.resolve()
    if args.final and args.level in UTILIZATION and args.start_odb is None:
        args.start_odb = args.odb.parent / "2_floorplan.odb"
    if args.final and args.chains is None:
        args.chains = args.odb.parent / "scan_chains.txt"
    args.start_odb = args.start_odb.resolve() if args.start_odb else None
    args.chains = args.chains.resolve() if args.chains else None

    try:
        import odb  # noqa: F401
    except ImportError:
        command = ["openroad", "-python", "-no_splash", "-exit", __file__] + sys.argv[1:]
        try:
            run = subprocess.run(command, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"CHECK_FLOORPLAN {args.level} FAIL: cannot run openroad ({error})")
            return 2
        return run.returncode

    for path in (args.odb, args.config, args.start_odb, args.chains):
        if path is not None and not path.is_file():
            print(f"CHECK_FLOORPLAN {args.level} FAIL: {path} not found")
            return 2
    try:
        return main_in_openroad(args)
    except Exception as error:  # a check that cannot run fails
        print(f"CHECK_FLOORPLAN {args.level} FAIL: check could not run: {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
