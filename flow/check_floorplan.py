import os
import re
import sys

import odb
from openroad import Design, Tech

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
ASPECT_RATIO = 1.5
ASPECT_TOLERANCE = 0.01
COLUMN_ORDER = [0, 1, 2, 3]
TOP_LAYER = "TopMetal1"
CHIP_GRID_LAYER = "TopMetal2"

floorplan_path, placed_path = sys.argv[1:3]
misses = []


def miss(text):
    misses.append(text)
    print(f"MISS {text}")


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def inside(a, b):
    return a[0] <= b[0] and a[1] <= b[1] and b[2] <= a[2] and b[3] <= a[3]


def box_text(box, dbu):
    return f"({box[0] / dbu:.2f} {box[1] / dbu:.2f}) ({box[2] / dbu:.2f} {box[3] / dbu:.2f})"


# the flow's settings
settings = {}
with open("flow/config.mk") as config:
    for line in config:
        found = re.match(r"^(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
for name, target in (("UTILIZATION", UTILIZATION), ("ASPECT_RATIO", ASPECT_RATIO)):
    if float(settings.get(name, "nan")) != target:
        miss(f"setting {name} is {settings.get(name)}, the target is {target}")
if [int(group) for group in settings.get("COLUMN_ORDER", "").split()] != COLUMN_ORDER:
    miss(f"setting COLUMN_ORDER is {settings.get('COLUMN_ORDER')}, the target is {COLUMN_ORDER}")

# starting utilization, from the floorplan's netlist
floorplan = odb.dbDatabase.create()
odb.read_db(floorplan, floorplan_path)
block = floorplan.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
cell_area = sum(inst.getMaster().getArea() for inst in block.getInsts())
core_area = block.getCoreArea().area()
utilization = cell_area / core_area
print(f"starting utilization {utilization:.4f} ({cell_area / dbu ** 2:.0f} um2 over a core of {core_area / dbu ** 2:.0f} um2)")
if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
    miss(f"starting utilization {utilization:.4f}, the target is {UTILIZATION} +/- {UTILIZATION_TOLERANCE}")

# the placed design, with its Liberty for the registers
tech = Tech()
design = Design(tech)
design.evalTclString(f"source {os.environ['KIT_DIR']}/kit.tcl")
design.evalTclString("foreach lib $::kit_lib_slow { read_liberty $lib }")
ties = design.evalTclString("list [lindex $::kit_tie_hi 0] [lindex $::kit_tie_lo 0]").split()
design.readDb(placed_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
layers = tech.getDB().getTech()

# outline
aspect = die.dx() / die.dy()
print(f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, aspect {aspect:.4f}")
if abs(aspect - ASPECT_RATIO) > ASPECT_TOLERANCE * ASPECT_RATIO:
    miss(f"die aspect {aspect:.4f}, the target is {ASPECT_RATIO} +/- {ASPECT_TOLERANCE:.0%}")

# srams: two rows, columns of one group, pins facing the channel
srams = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
columns = {}
for inst in srams:
    found = re.search(r"u_group(\d+)\W+u_sram_(power|cross)\W+u_macro$", inst.getName())
    if not found:
        miss(f"macro {inst.getName()} is not a bank SRAM")
        continue
    group, kind = int(found.group(1)), found.group(2)
    box = rect(inst.getBBox())
    columns.setdefault(box[0], []).append((group, kind, inst))
    if kind == "power" and box[3] != core.yMax():
        miss(f"{inst.getName()} is not against the north core edge")
    if kind == "cross" and box[1] != core.yMin():
        miss(f"{inst.getName()} is not against the south core edge")

    signal_y = [iterm.getBBox().yCenter() for iterm in inst.getITerms()
                if iterm.getSigType() not in ("POWER", "GROUND")]
    pins_low = sum(signal_y) / len(signal_y) < (box[1] + box[3]) / 2
    if (kind == "power") != pins_low:
        miss(f"{inst.getName()} ({inst.getOrient()}) does not face its pins to the channel")

    halo = inst.getHalo()
    if halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) <= 0:
        miss(f"{inst.getName()} has no placement halo")

order = []
for x in sorted(columns):
    groups = sorted(columns[x], key=lambda item: item[1])
    if [(group, kind) for group, kind, _ in groups] != [(groups[0][0], "cross"), (groups[0][0], "power")]:
        miss(f"column at x {x / dbu:.2f} holds {[(group, kind) for group, kind, _ in groups]}")
    order.append(groups[0][0])
print(f"SRAM columns west to east: groups {order}")
if order != COLUMN_ORDER:
    miss(f"SRAM column order {order}, the target is {COLUMN_ORDER}")

# keep-outs: soft blockages over the gaps between the columns, clear halos
edges = sorted({(rect(inst.getBBox())[0], rect(inst.getBBox())[2]) for inst in srams})
row_spans = sorted({(rect(inst.getBBox())[1], rect(inst.getBBox())[3]) for inst in srams})
soft = [rect(blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
for (_, west), (east, _) in zip(edges, edges[1:]):
    for y_south, y_north in row_spans:
        gap = (west, y_south, east, y_north)
        covered = sum(overlap(gap, box) for box in soft)
        if covered < 0.99 * (east - west) * (y_north - y_south):
            miss(f"column gap {box_text(gap, dbu)} is not covered by soft blockages")
        for inst in block.getInsts():
            master = inst.getMaster()
            # fill and antenna diodes are no logic, and the final database has both
            if master.getType() in ("BLOCK", "CORE_SPACER", "CORE_ANTENNACELL") or master.getName() in ties \
                    or not inst.isPlaced():
                continue
            if inside(gap, rect(inst.getBBox())) and not (design.isBuffer(master) or design.isInverter(master)):
                miss(f"{inst.getName()} ({master.getName()}) is logic in the column gap {box_text(gap, dbu)}")
for inst in srams:
    box = rect(inst.getBBox())
    halo = inst.getHalo()
    keep_out = (box[0] - halo.xMin(), box[1] - halo.yMin(), box[2] + halo.xMax(), box[3] + halo.yMax()) if halo else box
    for other in block.getInsts():
        if other.getMaster().getType() != "BLOCK" and other.isPlaced() and overlap(keep_out, rect(other.getBBox())):
            miss(f"{other.getName()} is inside the halo of {inst.getName()}")

# pin sides
bterms = {bterm.getName().replace("\\", ""): bterm for bterm in block.getBTerms()}
channel = (min(span[1] for span in row_spans), max(span[0] for span in row_spans))
corner_distance = {}
for name, bterm in bterms.items():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        miss(f"port {name} is not placed")
        continue
    box = boxes[0]
    for pin_box in boxes:
        if pin_box.getTechLayer().getRoutingLevel() > layers.findLayer(TOP_LAYER).getRoutingLevel():
            miss(f"port {name} is on {pin_box.getTechLayer().getName()}, above {TOP_LAYER}")
    x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    corner_distance[name] = (x - die.xMin()) ** 2 + (y - die.yMin()) ** 2
    if name.startswith("s_axis_"):
        side = "west" if box.xMin() == die.xMin() and channel[0] <= y <= channel[1] else None
        wanted = "west"
    elif name.startswith("m_axis_") or name == "clk_out":
        side = "east" if box.xMax() == die.xMax() and channel[0] <= y <= channel[1] else None
        wanted = "east"
    else:
        under_sram = any(west < x < east for west, east in edges)
        side = "south" if box.yMin() == die.yMin() and not under_sram else None
        wanted = "south"
    if side != wanted:
        miss(f"port {name} at ({x / dbu:.2f} {y / dbu:.2f}) is not on the {wanted} edge "
             + ("in the channel" if wanted != "south" else "beside the SRAM columns"))
nearest = min(corner_distance, key=corner_distance.get) if corner_distance else None
if nearest != "clk_core":
    miss(f"the port nearest the south-west corner is {nearest}, not clk_core")
for name in ("VDD", "VSS"):
    bterm = block.findBTerm(name)
    pin_layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()} if bterm else set()
    if pin_layers != {TOP_LAYER}:
        miss(f"supply pins of {name} are on {sorted(pin_layers)}, not {TOP_LAYER}")

# routing layers in the settings
for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
    layer = layers.findLayer(settings.get(name, ""))
    if layer is None:
        miss(f"setting {name} names no layer")
    elif layer.getRoutingLevel() > layers.findLayer(TOP_LAYER).getRoutingLevel():
        miss(f"setting {name} is {layer.getName()}, above {TOP_LAYER}")
for name in ("PIN_LAYER_HORIZONTAL", "PIN_LAYER_VERTICAL", "STRIPE_LAYER_HORIZONTAL", "STRIPE_LAYER_VERTICAL"):
    if settings.get(name) == CHIP_GRID_LAYER:
        miss(f"setting {name} uses {CHIP_GRID_LAYER}, which belongs to the chip's power grid")

# every flip-flop a scan flip-flop, its scan enable connected
registers = "[all_registers -edge_triggered -cells]"
register_count = int(design.evalTclString(f"llength {registers}"))
register_masters = set(design.evalTclString(f"lsort -unique [lmap cell {registers} {{get_property $cell ref_name}}]").split())
flops = [inst for inst in block.getInsts()
         if inst.getMaster().getName() in register_masters and inst.getMaster().getType() != "BLOCK"]
print(f"{len(flops)} flip-flops")
if not flops or len(flops) + len(srams) != register_count:
    miss(f"{len(flops)} flip-flops and {len(srams)} SRAMs found, the timer counts {register_count} registers")
for inst in flops:
    scan_enable = inst.findITerm("SCE")
    if scan_enable is None or scan_enable.getNet() is None:
        miss(f"flip-flop {inst.getName()} ({inst.getMaster().getName()}) is not a scan flip-flop with its scan enable connected")

if misses:
    print(f"FAIL: {len(misses)} misses against the floorplan and scan targets")
    sys.exit(1)
print("PASS: floorplan and scan targets")
