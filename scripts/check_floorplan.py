# Floorplan and scan check

import math
import os
import re
import sys
from pathlib import Path

import odb

# Targets by level
LEVELS = {
    "mpa_partition": {
        "settings": ["TARGET_UTILIZATION", "MACRO_HALO", "MAX_ROUTING_LAYER", "PDN_PIN_LAYER", "SPARE_GRID",
                     "SPARE_REACH", "SPARE_AREA_SHARE", "SCAN_CHAIN_LENGTH"],
        "utilization_pct": 50.0,
        "utilization_tolerance_pct": 2.0,
        "keepout_blockages": True,
        "pin_sides": {"fill_": "south", "cfg_": "south", "ras_": "north", "vtx_": "north",
                      "fab_in": "west", "fab_out": "east"},
        "same_heights": ("fab_in", "fab_out"),
        "top_layer": "M6",
        "spare_reach_um": 25.0,
        "spare_grid_um": 30.0,
        "spare_share_pct": 2.0,
        "slvt_share_pct": 28.0,
        "chain_length": 500,
        "macro_clearance_um": 10.0,
    },
    "pitta_mpa": {
        "settings": ["MACRO_HALO", "MAX_ROUTING_LAYER", "PDN_PIN_LAYER", "PARTITION_CHANNEL", "SPARE_GRID",
                     "SPARE_NORTH_PITCH", "SPARE_REACH", "SPARE_AREA_SHARE", "TOP_SCAN_CHAINS", "SCAN_CHAIN_LENGTH"],
        "utilization_pct": None,
        "keepout_blockages": False,
        "partition": "mpa_partition",
        "partitions": 4,
        "channel_um": 12.0,
        "strips_um": {"north": 2.7, "ends": 5.0, "south": 92.0},
        "aspect": 3.5,
        "pin_sides": {"cmd_": "west", "axi_": "south", "ras": "north", "vtx": "north",
                      "fab_in": "west", "fab_out": "east"},
        "same_heights": ("fab_in", "fab_out"),
        "sram_facing": "u_list_walker.",
        "top_layer": "M7",
        "layer_settings": True,
        "spare_reach_um": 25.0,
        "spare_grid_um": 30.0,
        "spare_north_pitch_um": 45.0,
        "spare_share_pct": 2.0,
        "slvt_share_pct": 28.0,
        "plain_flops": r"u_(core|fab)_reset_bridge\.",
        "chain_length": 500,
        "partition_chains": 12,
        "stitched_in_placement": True,
    },
}

SPARE_KINDS = ["INV", "NAND2", "NOR2", "AND2", "OR2", "AOI22", "OAI22", "BUF", "TIEHI", "TIELO"]

failures = []


def finish(code):
    """Exit without the binding's warnings about freed geometry."""
    sys.stdout.flush()
    os._exit(code)


def figure(name, value, ok, bar):
    """Print one figure with its verdict, and note a miss."""
    print(f"{'ok  ' if ok else 'FAIL'} {name:<28} {value:<34} {bar}")
    if not ok:
        failures.append(name)


def note(name, value, reason):
    """Print a figure that has no target, with the reason."""
    print(f"note {name:<28} {value:<34} {reason}")


def read_settings(path):
    """NAME = value lines of a make settings file and of the files it includes."""
    found = {}
    for line in Path(path).read_text().splitlines():
        include = re.match(r"\s*-?include\s+(.*?)\s*$", line)
        if include:
            # Resolve the one make expression that the settings files use
            name = include[1].replace("$(dir $(lastword $(MAKEFILE_LIST)))", f"{Path(path).parent}/")
            if "$" in name or not Path(name).is_file():
                print(f"FAIL settings: {path} includes {include[1]}, which cannot be read")
                finish(1)
            found.update(read_settings(name))
            continue
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            found[match[1]] = match[2]
    return found


def microns(value):
    return value / UNITS


def centre(box):
    return ((box.xMin() + box.xMax()) / 2 / UNITS, (box.yMin() + box.yMax()) / 2 / UNITS)


def grown(box, margin):
    return (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(box, x, y):
    """Whether a box in database units holds a point given in um."""
    return box[0] <= x * UNITS <= box[2] and box[1] <= y * UNITS <= box[3]


def edge_of(box, die):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def driver_of(net):
    """The instance pin or port that drives a net."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def source_port(net, through):
    """The input port behind a net, followed back through cells whose input pin is named in through."""
    for _ in range(64):
        if net is None:
            return None
        driver = driver_of(net)
        if driver is None:
            return None
        if isinstance(driver, odb.dbBTerm):
            return driver.getName()
        inst = driver.getInst()
        pin = next((inst.findITerm(name) for name in through if inst.findITerm(name)), None)
        if pin is None:
            return None
        net = pin.getNet()
    return None


# Read the inputs
#
# Run it as openroad -python -no_splash -exit scripts/check_floorplan.py
# LEVEL [SETTINGS] [DATABASE]. SETTINGS defaults to flow/LEVEL/config.mk and
# DATABASE to build/LEVEL/4_place.odb. A settings file may include another,
# as backend.mk includes config.mk.
if len(sys.argv) < 2 or sys.argv[1] not in LEVELS:
    print(f"FAIL level: give one of {', '.join(LEVELS)}")
    finish(1)
level = sys.argv[1]
targets = LEVELS[level]
settings_path = Path(sys.argv[2] if len(sys.argv) > 2 else f"flow/{level}/config.mk")
database_path = Path(sys.argv[3] if len(sys.argv) > 3 else f"build/{level}/4_place.odb")
print(f"check_floorplan: level {level}, settings {settings_path}, database {database_path}")
for path in (settings_path, database_path):
    if not path.is_file():
        print(f"FAIL input: {path} is missing")
        finish(1)
settings = read_settings(settings_path)
missing = [name for name in targets["settings"] if name not in settings]
if missing:
    print(f"FAIL settings: {settings_path} lacks {', '.join(missing)}")
    finish(1)
db = odb.dbDatabase.create()
odb.read_db(db, str(database_path))
block = db.getChip().getBlock()
UNITS = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
halo = float(settings["MACRO_HALO"]) * UNITS
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
partitions = [inst for inst in macros if inst.getMaster().getName() == targets.get("partition")]
srams = [inst for inst in macros if inst not in partitions]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
         and not re.match(r"(FILLER|DECAP)", inst.getMaster().getName())]
print(f"outline: die {microns(die.dx()):.3f} x {microns(die.dy()):.3f} um, core {microns(core.dx()):.3f} x {microns(core.dy()):.3f} um, "
      f"{len(macros)} macros, {len(cells)} cells")


def area(insts):
    return sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight()) for inst in insts)


# Utilization by the plan's definition
#
# Standard cells, spares and taps included, over the core less the macros
# and their halos. At the top the partitions are macros as well, so their
# footprints and halos are taken out like the SRAMs'.
keepout = 0.0
for macro in macros:
    x1, y1, x2, y2 = grown(macro.getBBox(), halo)
    x1, y1, x2, y2 = max(x1, core.xMin()), max(y1, core.yMin()), min(x2, core.xMax()), min(y2, core.yMax())
    keepout += microns(x2 - x1) * microns(y2 - y1)
free = microns(core.dx()) * microns(core.dy()) - keepout
utilization = 100 * area(cells) / free
target = targets["utilization_pct"]
if target is None:
    note("utilization", f"{utilization:.1f}% ({area(cells):.0f} of {free:.0f} um2)",
         f"no figure for {level} in the plan, which expects it low")
else:
    tolerance = targets["utilization_tolerance_pct"]
    figure("utilization", f"{utilization:.1f}% ({area(cells):.0f} of {free:.0f} um2)",
           abs(utilization - target) <= tolerance, f"{target:g}% +- {tolerance:g}")
    figure("settings utilization", settings["TARGET_UTILIZATION"], float(settings["TARGET_UTILIZATION"]) == target, f"{target:g}")

# Keep-outs and halos
#
# Each macro needs a hard placement blockage over itself and its halo, no row
# under that area, and no cell in it. The top cuts its rows at the halos
# and has no blockages, so there the rows and cells alone are checked.
blockages = [(blockage.getBBox(), blockage.getMaxDensity(), blockage.isSoft()) for blockage in block.getBlockages()]
rows = [row.getBBox() for row in block.getRows()]
uncovered, crossed, intruders = [], [], 0
for macro in macros:
    zone = grown(macro.getBBox(), halo)
    if not any(box.xMin() <= zone[0] and box.yMin() <= max(zone[1], core.yMin()) and box.xMax() >= zone[2]
               and box.yMax() >= min(zone[3], core.yMax()) and density == 0 and not soft for box, density, soft in blockages):
        uncovered.append(macro.getName())
    if any(overlap(zone, (row.xMin(), row.yMin(), row.xMax(), row.yMax())) for row in rows):
        crossed.append(macro.getName())
    intruders += sum(overlap(zone, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                     for box in (cell.getBBox() for cell in cells))
figure("halo settings", f"{settings['MACRO_HALO']} um", float(settings["MACRO_HALO"]) > 0, "above 0")
if targets["keepout_blockages"]:
    figure("macro keep-outs", f"{len(macros) - len(uncovered)} of {len(macros)} macros", not uncovered and macros, "every macro")
else:
    note("macro keep-outs", f"{len(macros) - len(uncovered)} of {len(macros)} macros under a blockage",
         "not needed, since the rows are cut at the halos")
figure("rows clear of halos", f"{len(crossed)} macros crossed", not crossed, "none")
figure("cells clear of halos", f"{intruders} cells inside", intruders == 0, "none")

# Partition row and channels
#
# The partitions stand upright in one row along the north edge, u_partition0
# in the west. The plan gives the strips around the row and the die's aspect
# only as approximate sizes, so they are noted.
if "partition" in targets:
    row = sorted(partitions, key=lambda inst: inst.getBBox().xMin())
    names = [inst.getName() for inst in row]
    bottoms = {inst.getBBox().yMin() for inst in row}
    orients = {inst.getOrient() for inst in row}
    count = targets["partitions"]
    if len(row) != count:
        figure("partition row", f"{len(row)} partitions", False, f"{count} in a row along the north edge")
    else:
        north = microns(die.yMax() - row[0].getBBox().yMax())
        south = microns(min(bottoms) - die.yMin())
        in_row = len(bottoms) == 1 and orients == {"R0"} and north < south
        print(f"     west to east: {', '.join(names)}")
        figure("partition row", f"{len(row)} at y {microns(min(bottoms)):.2f} um, {'/'.join(sorted(orients))}",
               in_row and names == [f"u_partition{index}" for index in range(count)],
               "u_partition0 west, along the north edge, R0")
        channels = [microns(right.getBBox().xMin() - left.getBBox().xMax()) for left, right in zip(row, row[1:])]
        limit = targets["channel_um"]
        figure("channels", ", ".join(f"{width:.3f}" for width in channels) + " um",
               all(0 < width <= limit for width in channels), f"at most {limit:g} um")
        figure("PARTITION_CHANNEL", settings["PARTITION_CHANNEL"], 0 < float(settings["PARTITION_CHANNEL"]) <= limit,
               f"at most {limit:g} um")
        west = microns(row[0].getBBox().xMin() - die.xMin())
        east = microns(die.xMax() - row[-1].getBBox().xMax())
        strips = targets["strips_um"]
        note("strips", f"{north:.2f}, {west:.2f}, {east:.2f}, {south:.2f} um",
             f"north, west, east, south; the plan gives about {strips['north']:g}, {strips['ends']:g}, "
             f"{strips['ends']:g} and {strips['south']:g} um, no limit")
        note("outline aspect", f"{die.dx() / die.dy():.2f}:1", f"the plan gives about {targets['aspect']:g}:1, no limit")

# Pin sides
wrong_side, unplaced = [], []
heights = {}
for bterm in block.getBTerms():
    name = bterm.getName()
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        unplaced.append(name)
        continue
    side = edge_of(boxes[0], die)
    for prefix, wanted in targets["pin_sides"].items():
        if name.startswith(prefix) and side != wanted:
            wrong_side.append(f"{name} ({side})")
    for prefix in targets["same_heights"]:
        if name.startswith(prefix):
            heights.setdefault(prefix, {})[name[len(prefix):]] = centre(boxes[0])[1]
figure("pins placed", f"{len(unplaced)} unplaced", not unplaced, "every pin")
figure("pin sides", f"{len(wrong_side)} on a wrong side", not wrong_side,
       ", ".join(f"{prefix} {side}" for prefix, side in targets["pin_sides"].items()))
first, second = targets["same_heights"]
unequal = [bit for bit, y in heights.get(first, {}).items() if abs(heights.get(second, {}).get(bit, -1e9) - y) > 0.001]
figure(f"{first}/{second} heights", f"{len(unequal)} bits differ", not unequal and heights.get(first), "equal for every bit")

# Macro orientation
#
# A macro's signal pins must face the logic: pins on horizontal M4 need an
# upright or mirrored macro, and the space in front of the pin edge must be
# open core. At the top the SRAMs' pins must face the list walker. The plan
# gives the top no clearance, so the open space in front of the pins and
# under the partitions is noted.
facing_logic = targets.get("sram_facing")
if facing_logic:
    members = [centre(inst.getBBox())[0] for inst in cells if inst.getName().startswith(facing_logic)]
    logic_x = sum(members) / len(members) if members else None
turned, facing, clearances = [], [], []
for macro in srams:
    orient = macro.getOrient()
    if orient not in ("R0", "MY", "MX", "R180"):
        turned.append(f"{macro.getName()} {orient}")
        continue
    master = macro.getMaster()
    pins = [box for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")
            for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    left = sum(1 for pin in pins if pin.xMin() < UNITS)
    right = sum(1 for pin in pins if master.getWidth() - pin.xMax() < UNITS)
    side = "west" if left > right else "east"
    if orient in ("MY", "R180"):
        side = "east" if side == "west" else "west"
    box = macro.getBBox()
    if facing_logic:
        beside = [other.getBBox() for other in macros
                  if other != macro and other.getBBox().yMin() < box.yMax() and box.yMin() < other.getBBox().yMax()]
        if side == "west":
            ahead = microns(box.xMin() - max([core.xMin()] + [other.xMax() for other in beside if other.xMax() <= box.xMin()]))
            toward = logic_x is not None and logic_x < microns(box.xMin())
        else:
            ahead = microns(min([core.xMax()] + [other.xMin() for other in beside if other.xMin() >= box.xMax()]) - box.xMax())
            toward = logic_x is not None and logic_x > microns(box.xMax())
        under = microns(min((inst.getBBox().yMin() for inst in partitions), default=die.yMax()) - box.yMax())
        clearances.append((ahead, under))
        print(f"     {macro.getName()}: {orient}, pins face {side}, {ahead:.1f} um open in front, {under:.1f} um under the partitions")
        if not toward:
            facing.append(macro.getName())
        continue
    if side == "west":
        front = (box.xMin() - targets["macro_clearance_um"] * UNITS, box.yMin(), box.xMin(), box.yMax())
    else:
        front = (box.xMax(), box.yMin(), box.xMax() + targets["macro_clearance_um"] * UNITS, box.yMax())
    blocked = front[0] < core.xMin() or front[2] > core.xMax() or any(
        other != macro and overlap(front, (other.getBBox().xMin(), other.getBBox().yMin(), other.getBBox().xMax(), other.getBBox().yMax()))
        for other in macros)
    print(f"     {macro.getName()}: {orient}, pins face {side}")
    if blocked:
        facing.append(macro.getName())
figure("macro orientation", f"{len(turned)} turned by 90", not turned, "pins on a vertical edge")
if facing_logic:
    where = f"x {logic_x:.0f} um" if logic_x is not None else "not found"
    figure("SRAM pins face walker", f"{len(facing)} facing away", srams and logic_x is not None and not facing,
           f"toward {facing_logic}* ({where})")
    note("SRAM clearance", f"{min((ahead for ahead, _ in clearances), default=0):.1f} um in front, "
         f"{min((under for _, under in clearances), default=0):.1f} um under", f"no figure for {level} in the plan")
else:
    figure("macro pins face logic", f"{len(facing)} facing no logic", not facing,
           f"{targets['macro_clearance_um']:g} um of core in front")

# Routing layers
tech = db.getTech()
top = tech.findLayer(targets["top_layer"]).getRoutingLevel()
figure("MAX_ROUTING_LAYER", settings["MAX_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"] == targets["top_layer"], targets["top_layer"])
figure("PDN_PIN_LAYER", settings["PDN_PIN_LAYER"], settings["PDN_PIN_LAYER"] == targets["top_layer"], targets["top_layer"])
if targets.get("layer_settings"):
    # Hold the later stages' layers, such as the clock tree's, to the same limit
    layers = {name: value for name, value in settings.items()
              if name.endswith("_LAYER") and name not in ("MAX_ROUTING_LAYER", "PDN_PIN_LAYER")}
    print(f"     layer settings: {', '.join(f'{name} {value}' for name, value in layers.items()) or 'none'}")
    high_settings = [name for name, value in layers.items()
                     if tech.findLayer(value) is None or not 0 < tech.findLayer(value).getRoutingLevel() <= top]
    figure("layer settings", f"{len(high_settings)} of {len(layers)} above {targets['top_layer']}", not high_settings,
           f"M1 to {targets['top_layer']}")
high_pins = [bterm.getName() for bterm in block.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()
             if box.getTechLayer().getRoutingLevel() > top]
figure("pin layers", f"{len(high_pins)} above {targets['top_layer']}", not high_pins, f"M1 to {targets['top_layer']}")


def box_level(box):
    """Routing level of a wire box, or of the top layer of a via."""
    if box.getTechLayer() is not None:
        return box.getTechLayer().getRoutingLevel()
    via = box.getTechVia() or box.getBlockVia()
    return via.getTopLayer().getRoutingLevel()


def wire_levels(wire):
    """Routing levels that a net's wire uses, from its opcodes."""
    tech = db.getTech()
    for index in range(wire.length()):
        code = wire.getOpcode(index) & 0x1F
        if code in (0, 1, 13):
            yield odb.dbTechLayer.getTechLayer(tech, wire.getData(index)).getRoutingLevel()
        elif code == 7:
            yield odb.dbVia.getVia(block, wire.getData(index)).getTopLayer().getRoutingLevel()
        elif code == 8:
            yield odb.dbTechVia.getTechVia(tech, wire.getData(index)).getTopLayer().getRoutingLevel()


high_wires = 0
for net in block.getNets():
    for swire in net.getSWires():
        high_wires += sum(1 for box in swire.getWires() if box_level(box) > top)
    wire = net.getWire()
    if wire:
        high_wires += sum(1 for level in wire_levels(wire) if level > top)
figure("wire layers", f"{high_wires} shapes above {targets['top_layer']}", high_wires == 0, f"M1 to {targets['top_layer']}")

# Spare groups
groups = {}
for inst in cells:
    match = re.match(r"(spare_\w+?)_\d+_(\w+)$", inst.getName())
    if match:
        groups.setdefault(match[1], []).append(inst)
spare_cells = [inst for members in groups.values() for inst in members]
grid = [group for group in groups if re.match(r"spare_\d+$", group)]
incomplete = [group for group in grid if any(
    not any(inst.getMaster().getName().startswith(kind) for inst in groups[group]) for kind in SPARE_KINDS)
    or sum(inst.getMaster().getName().startswith("SDFH") for inst in groups[group]) < 2]
figure("spare groups", f"{len(grid)} groups, {len(incomplete)} incomplete", grid and not incomplete,
       "INV NAND2 NOR2 AND2 OR2 AOI22 OAI22 BUF TIE and 2 SDFH each")
centres = []
for group in grid:
    points = [centre(inst.getBBox()) for inst in groups[group]]
    centres.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
zones = [grown(macro.getBBox(), halo) for macro in macros]
worst, worst_point = 0.0, None
y = microns(core.yMin()) + 0.5
while y < microns(core.yMax()):
    x = microns(core.xMin()) + 0.5
    while x < microns(core.xMax()):
        point = (x * UNITS, y * UNITS, x * UNITS, y * UNITS)
        if not any(zone[0] <= point[0] <= zone[2] and zone[1] <= point[1] <= zone[3] for zone in zones):
            nearest = min((math.hypot(x - cx, y - cy) for cx, cy in centres), default=1e9)
            if nearest > worst:
                worst, worst_point = nearest, (x, y)
        x += 1.0
    y += 1.0
reach = targets["spare_reach_um"]
figure("spare reach", f"{worst:.1f} um at {worst_point[0]:.0f}, {worst_point[1]:.0f}" if worst_point else "no point",
       worst <= reach and worst_point, f"at most {reach:g} um")
figure("SPARE_GRID", settings["SPARE_GRID"], float(settings["SPARE_GRID"]) <= targets["spare_grid_um"], f"at most {targets['spare_grid_um']:g} um")
logic = [inst for inst in cells if not inst.getMaster().getName().startswith("TAPCELL")]
share = 100 * area(spare_cells) / area(logic)
figure("spare share", f"{share:.2f}% ({area(spare_cells):.1f} of {area(logic):.0f} um2)", share >= targets["spare_share_pct"],
       f"at least {targets['spare_share_pct']:g}%")
if "spare_north_pitch_um" in targets:
    figure("SPARE_REACH", settings["SPARE_REACH"], float(settings["SPARE_REACH"]) <= reach, f"at most {reach:g} um")
    figure("SPARE_AREA_SHARE", settings["SPARE_AREA_SHARE"], float(settings["SPARE_AREA_SHARE"]) >= targets["spare_share_pct"],
           f"at least {targets['spare_share_pct']:g}%")

    # Groups in the end strips and channels that hold top cells
    row = sorted(partitions, key=lambda inst: inst.getBBox().xMin())
    row_bottom = min((inst.getBBox().yMin() for inst in row), default=core.yMax())
    row_top = max((inst.getBBox().yMax() for inst in row), default=core.yMax())
    edges = [core.xMin()] + [edge for inst in row for edge in (inst.getBBox().xMin(), inst.getBBox().xMax())] + [core.xMax()]
    spare_names = {inst.getName() for inst in spare_cells}
    top_points = [centre(inst.getBBox()) for inst in logic if inst.getName() not in spare_names]
    holding, lacking = 0, []
    for number, (west, east) in enumerate(zip(edges[0::2], edges[1::2])):
        strip = (west, row_bottom, east, row_top)
        if not any(contains(strip, x, y) for x, y in top_points):
            continue
        holding += 1
        if not any(contains(strip, x, y) for x, y in centres):
            lacking.append("west end" if number == 0 else "east end" if number == len(row) else f"channel {number}")
    figure("spares beside partitions", f"{holding - len(lacking)} of {holding} strips with top cells", row and not lacking,
           "a group in each end strip and channel")

    # Pitch along the north strip
    #
    # Legalization shifts a group by a site or two, so the pitch is taken
    # over the whole line and the largest gap is shown beside it.
    north = sorted(x for x, y in centres if y * UNITS > row_top)
    gaps = [right - left for left, right in zip(north, north[1:])]
    pitch = targets["spare_north_pitch_um"]
    if len(north) < 2:
        figure("north spare pitch", f"{len(north)} groups", False, f"at most {pitch:g} um")
    else:
        mean = (north[-1] - north[0]) / (len(north) - 1)
        figure("north spare pitch", f"{mean:.2f} um, largest gap {max(gaps):.2f} um", mean <= pitch, f"at most {pitch:g} um")
    figure("SPARE_NORTH_PITCH", settings["SPARE_NORTH_PITCH"], float(settings["SPARE_NORTH_PITCH"]) <= pitch,
           f"at most {pitch:g} um")
respin = [group for group in groups if not re.match(r"spare_\d+$", group)]
print(f"     respin spares: {', '.join(f'{group} ({len(groups[group])} cells)' for group in respin) or 'none'}")
if level == "mpa_partition":
    figure("respin spares", f"{len(respin)} groups", {"spare_config", "spare_keep_all"} <= set(respin), "spare_config, spare_keep_all")
    threshold = [inst for inst in cells if "u_credit_threshold/" in inst.getName()]
    figure("credit threshold instance", f"{len(threshold)} cells", threshold, "kept")

# Threshold voltage share
slvt = sum(1 for inst in logic if inst.getMaster().getName().endswith("_SL"))
figure("SLVT share", f"{100 * slvt / len(logic):.1f}% ({slvt} of {len(logic)} cells)", 100 * slvt / len(logic) <= targets["slvt_share_pct"],
       f"at most {targets['slvt_share_pct']:g}%")

# Scan flops
flops = [inst for inst in cells if inst.getMaster().isSequential()]
plain = [inst.getName() for inst in flops if inst.getMaster().getName().startswith("DFFHQN")]
scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDFH")]
if targets.get("plain_flops"):
    # The reset bridges keep their plain flops, off the chains
    kept = [name for name in plain if re.match(targets["plain_flops"], name)]
    figure("scan flops", f"{len(scan)} SDFH, {len(plain)} plain, {len(plain) - len(kept)} outside bridges",
           len(kept) == len(plain) and scan, "every DFFHQN swapped but the reset bridges'")
else:
    figure("scan flops", f"{len(scan)} SDFH, {len(plain)} plain", not plain and scan, "every DFFHQN swapped")
enable = [inst.getName() for inst in scan if source_port(inst.findITerm("SE").getNet(), ("A",)) != "scan_en"]
figure("scan enables", f"{len(enable)} not on scan_en", not enable, "every SDFH")

# Scan chains
#
# A chain runs from scan_in[k] through SI and QN pins, buffers and inverters
# to scan_out[k]. A flop's QN also feeds its functional loads, so the chain
# follows the one scan input or scan output that the net reaches through
# buffers and inverters. Chains that are not stitched yet are listed, not
# failed. At the top a partition's chain enters the partition's scan_in[j]
# pin and leaves its scan_out[j], and its flops are counted by the
# partition's own check. The top stitches its chains in placement, so there
# every chain must be stitched.
chain_length = int(settings["SCAN_CHAIN_LENGTH"])
figure("SCAN_CHAIN_LENGTH", chain_length, chain_length <= targets["chain_length"], f"at most {targets['chain_length']}")


def chain_steps(net):
    """Scan inputs, partition scan inputs and scan output ports that a net reaches through buffers and inverters."""
    found, stack, seen = [], [net], set()
    while stack:
        net = stack.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        found += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SI":
                found.append(iterm)
            elif iterm.getInst().getMaster().isBlock() and iterm.getMTerm().getName().startswith("scan_in"):
                found.append(iterm)
            elif re.match(r"(BUF|INV|HB)", iterm.getInst().getMaster().getName()):
                stack += [out.getNet() for out in iterm.getInst().getITerms() if out.isOutputSignal() and out.getNet()]
    return found


def partition_path(port):
    """The partition scan input that a top scan input must reach, if any."""
    index = re.search(r"\[(\d+)\]", port)
    if "partition_chains" not in targets or index is None or int(index[1]) < int(settings["TOP_SCAN_CHAINS"]):
        return []
    number, chain = divmod(int(index[1]) - int(settings["TOP_SCAN_CHAINS"]), targets["partition_chains"])
    return [f"u_partition{number} scan_in[{chain}]"]


open_inputs = sum(1 for inst in scan if inst.findITerm("SI").getNet() is None)
stitched, unstitched, broken = 0, [], []
chained, crossings = set(), {}
for bterm in block.getBTerms():
    if not bterm.getName().startswith("scan_in"):
        continue
    net, length, clocks, through = bterm.getNet(), 0, set(), []
    if net is None or not chain_steps(net):
        unstitched.append(bterm.getName())
        continue
    end = None
    while net is not None and length <= 10 * targets["chain_length"] and len(through) <= len(partitions):
        steps = chain_steps(net)
        if len(steps) != 1:
            broken.append(f"{bterm.getName()} forks or ends at net {net.getName()}")
            break
        if isinstance(steps[0], odb.dbBTerm):
            end = steps[0].getName()
            break
        inst = steps[0].getInst()
        if inst.getMaster().isBlock():
            pin = steps[0].getMTerm().getName()
            through.append(f"{inst.getName()} {pin}")
            exit_pin = inst.findITerm(pin.replace("scan_in", "scan_out"))
            net = exit_pin.getNet() if exit_pin else None
            continue
        length += 1
        chained.add(inst.getName())
        clocks.add(source_port(inst.findITerm("CLK").getNet(), ("A", "CLK")))
        net = inst.findITerm("QN").getNet()
    stitched += 1
    if end != bterm.getName().replace("scan_in", "scan_out"):
        broken.append(f"{bterm.getName()} ends at {end}")
    elif through != partition_path(bterm.getName()) or (through and length):
        broken.append(f"{bterm.getName()} passes {', '.join(through) or 'no partition'} with {length} top flops")
    elif through:
        crossings.setdefault(through[0].split()[0], []).append(bterm.getName())
    elif length > targets["chain_length"] or len(clocks) != 1:
        broken.append(f"{bterm.getName()}: {length} flops on {', '.join(sorted(map(str, clocks)))}")
    else:
        print(f"     {bterm.getName()}: {length} flops on {clocks.pop()}")
for name, ports in sorted(crossings.items()):
    ports.sort(key=lambda port: int(re.search(r"\d+", port)[0]))
    print(f"     {name}: {ports[0]} to {ports[-1]}, {len(ports)} chains through it, flops counted by its own check")
if targets.get("stitched_in_placement"):
    inputs = [bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")]
    outputs = [bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_out")]
    chains = int(settings["TOP_SCAN_CHAINS"]) + targets["partitions"] * targets["partition_chains"]
    figure("scan ports", f"{len(inputs)} in, {len(outputs)} out", len(inputs) == len(outputs) == chains,
           f"{settings['TOP_SCAN_CHAINS']} top chains, then {targets['partition_chains']} a partition")
    print(f"     chains not stitched: {', '.join(unstitched) or 'none'}; {open_inputs} scan inputs open")
    figure("scan chains", f"{stitched} stitched, {len(broken)} broken", stitched and not broken and not unstitched and open_inputs == 0,
           f"every chain, at most {targets['chain_length']} flops, one clock each")
else:
    print(f"     chains not stitched yet: {', '.join(unstitched) or 'none'}; {open_inputs} scan inputs open")
    figure("scan chains", f"{stitched} stitched, {len(broken)} broken", not broken and (stitched == 0 or open_inputs == 0),
           f"at most {targets['chain_length']} flops, one clock each")
for problem in broken[:12]:
    print(f"     {problem}")
if targets.get("stitched_in_placement"):
    # Spare flops on the chains and on ungated clock leaves
    spare_flops = [inst for inst in spare_cells if inst.getMaster().getName().startswith("SDFH")]
    off_chain = [inst.getName() for inst in spare_flops if inst.getName() not in chained]
    gated = [inst.getName() for inst in spare_flops if source_port(inst.findITerm("CLK").getNet(), ("A",)) is None]
    figure("spare flops", f"{len(spare_flops)}, {len(off_chain)} off the chains, {len(gated)} gated",
           spare_flops and not off_chain and not gated, "on scan chains and ungated clock leaves")

# Verdict
if failures:
    print(f"check_floorplan: FAIL, {len(failures)} misses: {', '.join(failures)}")
    finish(1)
print("check_floorplan: PASS")
finish(0)
