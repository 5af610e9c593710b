import math
import os

import odb
from openroad import Design, Tech

# SETTINGS
trunk_cell = "sky130_fd_sc_hd__clkbuf_16"
tap_cell = "sky130_fd_sc_hd__clkbuf_16"
driver_cell = "sky130_fd_sc_hd__clkbuf_16"
leaf_cell = "sky130_fd_sc_hd__clkbuf_8"
gate_cell = "sky130_fd_sc_hd__sdlclkp_4"
sections = 6                           # section drivers along the band
leaves_per_driver = 8
gates_per_tap = 10
tap_diameter = 400.0                   # um, half perimeter
flops_per_leaf = 20
leaf_diameter = 100.0                  # um, half perimeter
halo = float(os.environ["MACRO_HALO"])
clearance = 4.0

# The database is read from Python, since read_db inside evalTclString crashes here. The rest
# of the common set-up is the flow's own.
tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT_DB"])
tcl = design.evalTclString
tcl(open("flow/common.tcl").read().replace("read_db $::env(INPUT_DB)\n", ""))
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


# FLOORPLAN BY QUERY
# The macros stand in a north row and a south row, with one memory in the centre band between
# them. Their halos are the keep-outs of every clock buffer placed here.
core = block.getCoreArea()
core_x0, core_y0, core_x1, core_y1 = um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax())
middle = (core_y0 + core_y1) / 2
keep_outs = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        keep_outs.append((um(box.xMin()) - halo, um(box.yMin()) - halo, um(box.xMax()) + halo, um(box.yMax()) + halo))
north_row_bottom = min(box[1] for box in keep_outs if box[1] > middle)
south_row_top = max(box[3] for box in keep_outs if box[3] < middle)
band_centre = (north_row_bottom + south_row_top) / 2
regions = {
    "south street": (core_y0, min(box[1] for box in keep_outs) + halo),
    "band": (south_row_top, north_row_bottom),
    "north street": (max(box[3] for box in keep_outs) - halo, core_y1),
}


def region_of(y):
    if y < south_row_top:
        return "south street"
    if y > north_row_bottom:
        return "north street"
    return "band"


def legal_point(x, y, region):
    # Move a point out of any halo to the nearest side that stays in its region.
    low, high = regions[region]
    x = min(max(x, core_x0 + clearance), core_x1 - clearance)
    y = min(max(y, low + clearance), high - clearance)
    for x0, y0, x1, y1 in keep_outs:
        if x0 < x < x1 and y0 < y < y1:
            moves = [(x - x0 + clearance, x0 - clearance, y), (x1 - x + clearance, x1 + clearance, y)]
            if y0 - clearance > low:
                moves.append((y - y0 + clearance, x, y0 - clearance))
            if y1 + clearance < high:
                moves.append((y1 - y + clearance, x, y1 + clearance))
            _, x, y = min(moves)
    return x, y


def pin_location(iterm):
    found, x, y = iterm.getAvgXY()
    if found:
        return um(x), um(y)
    box = iterm.getInst().getBBox()
    return um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2


def centroid(iterms):
    points = [pin_location(iterm) for iterm in iterms]
    return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


def split(iterms, size, diameter):
    # Recursive bisection along the longer side, into groups of at most size pins that span
    # at most the given diameter.
    points = [(pin_location(iterm), iterm) for iterm in iterms]
    xs = [x for (x, _), _ in points]
    ys = [y for (_, y), _ in points]
    if len(iterms) <= size and max(xs) - min(xs) + max(ys) - min(ys) <= diameter:
        return [iterms]
    if len(iterms) == 1:
        return [iterms]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    points.sort(key=lambda point: point[0][axis])
    groups = max(2, math.ceil(len(iterms) / size))
    cut = max(1, len(points) * (groups // 2) // groups)
    ordered = [iterm for _, iterm in points]
    return split(ordered[:cut], size, diameter) + split(ordered[cut:], size, diameter)


def split_points(items, size):
    # The same bisection on (point, payload) pairs, by count alone.
    if len(items) <= size:
        return [items]
    xs = [point[0] for point, _ in items]
    ys = [point[1] for point, _ in items]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    items = sorted(items, key=lambda item: item[0][axis])
    groups = math.ceil(len(items) / size)
    cut = max(1, len(items) * (groups // 2) // groups)
    return split_points(items[:cut], size) + split_points(items[cut:], size)


# BUFFER INSERTION
# Each buffer takes the given loads of the net that feeds it onto a net of its own.
inserted = []


def insert(feed, name, cell, x, y, loads=None):
    master = db.findMaster(cell)
    if loads is None:
        loads = [iterm for iterm in feed.getITerms() if iterm.isInputSignal()]
    inst = odb.dbInst_create(block, master, name)
    net = odb.dbNet_create(block, f"{name}_net")
    net.setSigType("CLOCK")
    for iterm in loads:
        iterm.disconnect()
        iterm.connect(net)
    inst.findITerm("A").connect(feed)
    inst.findITerm("X").connect(net)
    inst.setLocation(int(x * dbu - master.getWidth() / 2), int(y * dbu - master.getHeight() / 2))
    inst.setPlacementStatus("PLACED")
    inserted.append(inst)
    return net


def sink_pins(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


# CLOCK GATES
# The RTL instantiates the smallest gate. Each one drives a register group through its leaf
# buffers, so it is sized up before the leaves are built.
gate_master = db.findMaster(gate_cell)
gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sky130_fd_sc_hd__sdlclkp")]
for inst in gates:
    inst.swapMaster(gate_master)

# A leaf is sized to its estimated load, the registers' clock pins and a wire of the group's
# half perimeter on met3, so that the slew at the registers stays under 150 ps at the typical
# corner and a small group does not run far ahead of a full one.
pin_cap = 1.8e-3                       # pF, a scan flip-flop clock pin
wire_cap = 2.15e-4                     # pF per um, met3
leaf_sizes = [(0.015, "sky130_fd_sc_hd__clkbuf_2"), (0.028, "sky130_fd_sc_hd__clkbuf_4"),
              (0.055, "sky130_fd_sc_hd__clkbuf_8")]


def leaf_size(group):
    points = [pin_location(iterm) for iterm in group]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    load = len(group) * pin_cap + (max(xs) - min(xs) + max(ys) - min(ys)) * wire_cap
    for limit, cell in leaf_sizes:
        if load <= limit:
            return cell
    return "sky130_fd_sc_hd__clkbuf_16"


# GATE DRIVERS AND LEAVES
# Every gated net gets one level of drivers and one level of leaf buffers, each leaf for at most
# 20 flip-flops within 150 um and each driver for at most eight leaves, the smallest groups too,
# so every register sits at the same depth whatever the size of its group. The drivers stand
# beside their gate, which then drives only a short net, and carry the long wires themselves.
leaves = 0
drivers = 0
for gate in gates:
    gated = gate.findITerm("GCLK").getNet()
    if gated is None:
        continue
    flops = sink_pins(gated)
    box = gate.getBBox()
    gate_x, gate_y = um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2
    groups = split(flops, flops_per_leaf, leaf_diameter)
    centres = [centroid(group) for group in groups]
    # Drivers take the leaves in clusters, found by the same bisection on the leaf centres.
    order = {id(group): index for index, group in enumerate(groups)}
    for driver_index, cluster in enumerate(split_points(list(zip(centres, groups)), leaves_per_driver)):
        members = [iterm for _, group in cluster for iterm in group]
        driven = insert(gated, f"{gated.getName()}_driver_{driver_index}", driver_cell,
                        *legal_point(gate_x, gate_y, region_of(gate_y)), members)
        drivers += 1
        for (x, y), group in cluster:
            insert(driven, f"{gated.getName()}_leaf_{order[id(group)]}", leaf_size(group),
                   *legal_point(x, y, region_of(y)), group)
            leaves += 1
print(f"clock: {len(gates)} gates sized to {gate_cell}, {drivers} drivers and {leaves} leaf buffers")


# MEMORY CLOCK PINS
# A memory clock pin has no gate, driver or leaf above it, so three buffers stand in for them
# and bring it to the registers' depth.
def pad_memory_pins(clock):
    padded = 0
    for iterm in sink_pins(clock):
        if not iterm.getInst().getMaster().isBlock():
            continue
        x, y = pin_location(iterm)
        point = legal_point(x, y, region_of(y))
        name = f"{iterm.getInst().getName().split('.')[0]}_{iterm.getMTerm().getName()}"
        net = clock
        for index, cell in enumerate(["sky130_fd_sc_hd__clkbuf_4", driver_cell, leaf_cell]):
            net = insert(net, f"{name}_pad_{index}", cell, *point, [iterm])
        padded += 1
    return padded


# TRUNK OF clk
# The root buffer sits beside the clk pin in the southeast corner and drives, through the south
# gap nearest the pin, three pair buffers at the band's mouth. Each pair buffer drives two of
# the six section drivers on the band centre line, so that no trunk net is longer than about
# 1.7 mm and every path shares the root. A section driver drives the taps of its sixth of the
# band, those in the streets through the nearest gap, so every tap is at the same depth. A tap
# drives at most ten gates or memory pads near each other.
clk = block.findNet("clk")
memory_pins = pad_memory_pins(clk)
sinks = sink_pins(clk)
pin_x, pin_y = (um(value) for value in block.findBTerm("clk").getBBox().ll())
south_boxes = sorted((box for box in keep_outs if box[3] < middle), key=lambda box: box[0])
north_boxes = sorted((box for box in keep_outs if box[1] > north_row_bottom - 1.0), key=lambda box: box[0])
gaps = {"south street": [(west[2] + east[0]) / 2 for west, east in zip(south_boxes, south_boxes[1:])],
        "north street": [(west[2] + east[0]) / 2 for west, east in zip(north_boxes, north_boxes[1:])]}
mouth_x = min(((west[2] + east[0]) / 2 for west, east in zip(south_boxes, south_boxes[1:])),
              key=lambda x: abs(x - pin_x))
root_net = insert(clk, "clk_root", trunk_cell, *legal_point(pin_x - 20.0, pin_y + 20.0, "south street"))

width = (core_x1 - core_x0) / sections
by_section = [[] for _ in range(sections)]
for iterm in sinks:
    x, _ = pin_location(iterm)
    by_section[min(int((x - core_x0) / width), sections - 1)].append(iterm)
taps = 0
for pair in range(sections // 2):
    pair_sinks = by_section[2 * pair] + by_section[2 * pair + 1]
    pair_net = insert(root_net, f"clk_pair_{pair}", trunk_cell,
                      *legal_point(mouth_x - 10.0 + 10.0 * pair, south_row_top + 12.0, "band"), pair_sinks)
    for section in (2 * pair, 2 * pair + 1):
        members = by_section[section]
        if not members:
            continue
        section_x = core_x0 + (section + 0.5) * width
        driver = insert(pair_net, f"clk_section_{section}", trunk_cell,
                        *legal_point(section_x, band_centre, "band"), members)
        for region in regions:
            in_region = [iterm for iterm in members if region_of(pin_location(iterm)[1]) == region]
            if not in_region:
                continue
            # Taps in a street hang from a feeder at the band end of the nearest gap, so that
            # the section net stays in the band.
            feed = driver
            if region != "band":
                x, _ = centroid(in_region)
                gap_x = min(gaps[region], key=lambda gap: abs(gap - x))
                feed_y = north_row_bottom - 12.0 if region == "north street" else south_row_top + 12.0
                feed = insert(driver, f"clk_feed_{section}_{region.split()[0]}", tap_cell,
                              *legal_point(gap_x, feed_y, "band"), in_region)
            for index, group in enumerate(split(in_region, gates_per_tap, tap_diameter)):
                x, y = centroid(group)
                insert(feed, f"clk_tap_{section}_{region.split()[0]}_{index}", tap_cell,
                       *legal_point(x, y, region), group)
                taps += 1
print(f"clock: clk has a root, {sections // 2} pair buffers, {sections} section drivers, {taps} taps and "
      f"{memory_pins} padded memory pins")

# TRUNK OF ring_clk
# ring_clk enters in the northwest and has only the ring node's gates, so a root beside its pin
# and taps serve.
ring = block.findNet("ring_clk")
ring_x, ring_y = (um(value) for value in block.findBTerm("ring_clk").getBBox().ll())
ring_sinks = sink_pins(ring)
ring_root = insert(ring, "ring_clk_root", trunk_cell, *legal_point(ring_x, ring_y - 20.0, "north street"))
for index, group in enumerate(split(ring_sinks, gates_per_tap, tap_diameter)):
    x, y = centroid(group)
    insert(ring_root, f"ring_clk_tap_{index}", tap_cell, *legal_point(x, y, region_of(y)), group)

# LEGALIZATION AND BALANCING
# The tree is legalized to the nearest free sites before the branches are balanced, and again
# for the delay buffers, then fixed, so that later repair and legalization leave it in place.
tcl("global_connect")
tcl("set_placement_padding -global -left 0 -right 0")
tcl("set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1")
tcl("detailed_placement")
tcl("source flow/clock_balance.tcl")
tcl("global_connect")
tcl("detailed_placement")
tcl("check_placement -verbose")
tree = inserted + gates + [inst for inst in block.getInsts() if "_delay_" in inst.getName()]
for inst in tree:
    inst.setPlacementStatus("FIRM")
    inst.setDoNotTouch(True)

# REPORTS
tcl("set_propagated_clock [all_clocks]")
tcl("estimate_parasitics -placement")
tcl("report_clock_skew")
tcl("report_worst_slack -max")
tcl("report_worst_slack -min")
tcl(f"write_db {os.environ['OUTPUT_DB']}")
