import math
import os

import odb
from openroad import Design, Tech

# SETTINGS
trunk_cell = "sky130_fd_sc_hd__clkbuf_16"
tap_cell = "sky130_fd_sc_hd__clkbuf_16"
memory_cell = "sky130_fd_sc_hd__clkbuf_4"
scan_enable_cell = "sky130_fd_sc_hd__buf_8"
gate_cells = [(0.005, "sky130_fd_sc_hd__sdlclkp_1"), (0.012, "sky130_fd_sc_hd__sdlclkp_2"),
              (1.0, "sky130_fd_sc_hd__sdlclkp_4")]
cluster_flops = 24
cluster_diameter = 120.0               # um, half perimeter
cluster_load = 0.036                   # pF, pins and wire
tap_fanout = 12
tap_diameter = 300.0
tap_load = 0.110
section_fanout = 10
section_load = 0.160
feeder_fanout = 8
feeder_load = 0.300
halo = float(os.environ["MACRO_HALO"])
clearance = 4.0
wire_cap = 2.14962e-4                  # pF per um, met3, as common.tcl estimates clocks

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
# A memory touching the lower or upper quarter of the core belongs to the south or north row,
# any other stands in the centre band. Halos are the keep-outs of every clock cell placed here.
core = block.getCoreArea()
core_x0, core_y0, core_x1, core_y1 = um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax())
quarter = (core_y1 - core_y0) / 4
macros = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macros.append((um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())))
keep_outs = [(x0 - halo, y0 - halo, x1 + halo, y1 + halo) for x0, y0, x1, y1 in macros]
south_row = sorted((box for box in keep_outs if box[1] < core_y0 + quarter), key=lambda box: box[0])
north_row = sorted((box for box in keep_outs if box[3] > core_y1 - quarter), key=lambda box: box[0])
band_macros = [box for box in keep_outs if box not in south_row and box not in north_row]
south_row_bottom = min(box[1] for box in south_row)
south_row_top = max(box[3] for box in south_row)
north_row_bottom = min(box[1] for box in north_row)
north_row_top = max(box[3] for box in north_row)
band_centre = (south_row_top + north_row_bottom) / 2
regions = {
    "south": (core_y0, south_row_bottom),
    "band": (south_row_top, north_row_bottom),
    "north": (north_row_top, core_y1),
}


def row_gaps(row):
    edges = [core_x0] + [value for box in row for value in (box[0], box[2])] + [core_x1]
    return [(west + east) / 2 for west, east in zip(edges[::2], edges[1::2]) if east - west > 2 * clearance]


gaps = {"south": row_gaps(south_row), "north": row_gaps(north_row)}
print(f"clock: band {south_row_top:.1f} to {north_row_bottom:.1f} um with {len(band_macros)} memories, "
      f"south gaps at {', '.join(f'{x:.0f}' for x in gaps['south'])} um, "
      f"north gaps at {', '.join(f'{x:.0f}' for x in gaps['north'])} um")


def region_of(y):
    # A point level with a row stands in one of its gaps, which opens on both sides.
    if y < (south_row_bottom + south_row_top) / 2:
        return "south"
    if y > (north_row_bottom + north_row_top) / 2:
        return "north"
    return "band"


def legal_point(x, y, region):
    # Move a point out of any halo to the nearest side that stays in its region. Points in a
    # gap between memories stay there.
    low, high = regions[region]
    x = min(max(x, core_x0 + clearance), core_x1 - clearance)
    y = min(max(y, core_y0 + clearance), core_y1 - clearance)
    for x0, y0, x1, y1 in keep_outs:
        if x0 < x < x1 and y0 < y < y1:
            moves = [(x - x0 + clearance, x0 - clearance, y), (x1 - x + clearance, x1 + clearance, y)]
            if y0 - clearance > low:
                moves.append((y - y0 + clearance, x, y0 - clearance))
            if y1 + clearance < high:
                moves.append((y1 - y + clearance, x, y1 + clearance))
            _, x, y = min(moves)
    return x, y


def crosses_macro(points, skip=()):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return any(min(xs) < x1 and max(xs) > x0 and min(ys) < y1 and max(ys) > y0
               for x0, y0, x1, y1 in macros if (x0, y0, x1, y1) not in skip)


def pin_location(iterm):
    found, x, y = iterm.getAvgXY()
    if found:
        return um(x), um(y)
    box = iterm.getInst().getBBox()
    return um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2


def centroid(points):
    return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


def half_perimeter(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def wire_length(points):
    # Rectilinear spanning tree, which runs about a tenth over the Steiner tree of the estimate.
    if len(points) < 2:
        return 0.0
    distance = {index: math.inf for index in range(1, len(points))}
    current = 0
    total = 0.0
    while distance:
        x, y = points[current]
        for index in distance:
            distance[index] = min(distance[index], abs(points[index][0] - x) + abs(points[index][1] - y))
        current = min(distance, key=distance.get)
        total += distance.pop(current)
    return 0.9 * total


# PIN CAPACITANCE
# Read from the slow Liberty, once for each master and pin.
pin_caps = {}


def pin_cap(iterm):
    key = (iterm.getInst().getMaster().getName(), iterm.getMTerm().getName())
    if key not in pin_caps:
        value = tcl(f"get_property [lindex [get_lib_pins */{key[0]}/{key[1]}] 0] capacitance")
        pin_caps[key] = float(value) if value else 0.002
    return pin_caps[key]


def load_of(items, source=None):
    points = [point for _, point, _ in items] + ([source] if source else [])
    return sum(cap for _, _, cap in items) + wire_length(points) * wire_cap


# CLUSTERS
# Items are (pin, point, capacitance). Recursive bisection along the longer side, until a group
# is small, short, light and clear of every memory, so that its net never runs over one.
def split(items, fanout, diameter, load, clear=True, source=None):
    points = [point for _, point, _ in items]
    if len(items) == 1 or (len(items) <= fanout and half_perimeter(points) <= diameter
                           and not (clear and crosses_macro(points)) and load_of(items, source) <= load):
        return [items]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    items = sorted(items, key=lambda item: item[1][axis])
    groups = max(2, math.ceil(len(items) / fanout))
    cut = max(1, len(items) * (groups // 2) // groups)
    return (split(items[:cut], fanout, diameter, load, clear, source)
            + split(items[cut:], fanout, diameter, load, clear, source))


def by_region(items):
    found = {}
    for item in items:
        found.setdefault(region_of(item[1][1]), []).append(item)
    return found


# BUFFER INSERTION
# A buffer takes its loads onto a net of its own. Its input is left open for the level above.
inserted = []


def buffer(name, cell, point, loads):
    master = db.findMaster(cell)
    inst = odb.dbInst_create(block, master, name)
    net = odb.dbNet_create(block, f"{name}_net")
    net.setSigType("CLOCK")
    for iterm in loads:
        iterm.disconnect()
        iterm.connect(net)
    inst.findITerm("X").connect(net)
    x, y = point
    inst.setLocation(int(x * dbu - master.getWidth() / 2), int(y * dbu - master.getHeight() / 2))
    inst.setPlacementStatus("PLACED")
    inserted.append(inst)
    pin = inst.findITerm("A")
    return (pin, point, pin_cap(pin))


def sink_pins(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


# CLOCK GATE CLONES
# Every gate is cloned once for each cluster of its registers, and the clone stands at the
# cluster and drives it directly. A cluster is light enough that an sdlclkp_4 keeps the slew at
# the registers near 110 ps at the typical corner. The original gate serves the first cluster.
# An sdlclkp_2 with six registers (about 16 fF) reached 159 ps there on a global route, so the
# smaller gates serve only lighter clusters.
gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sky130_fd_sc_hd__sdlclkp")]
leaves = {}
clones = []
for gate in gates:
    clock = gate.findITerm("CLK").getNet().getName()
    gated = gate.findITerm("GCLK").getNet()
    sinks = [(iterm, pin_location(iterm), pin_cap(iterm)) for iterm in sink_pins(gated)]
    clusters = []
    for region, items in sorted(by_region(sinks).items()):
        clusters += [(region, group) for group in split(items, cluster_flops, cluster_diameter, cluster_load)]
    gate_net = gate.findITerm("GATE").getNet()
    for index, (region, group) in enumerate(clusters):
        load = load_of(group)
        cell = next(cell for limit, cell in gate_cells if load <= limit)
        point = legal_point(*centroid([point for _, point, _ in group]), region)
        if index == 0:
            inst = gate
            inst.swapMaster(db.findMaster(cell))
            net = gated
        else:
            name = f"{gate.getName()}_clone_{index}"
            inst = odb.dbInst_create(block, db.findMaster(cell), name)
            net = odb.dbNet_create(block, f"{gated.getName()}_clone_{index}")
            net.setSigType("CLOCK")
            inst.findITerm("GATE").connect(gate_net)
            inst.findITerm("GCLK").connect(net)
            clones.append(inst)
        for iterm, _, _ in group:
            if iterm.getNet() != net:
                iterm.disconnect()
                iterm.connect(net)
        master = inst.getMaster()
        inst.setLocation(int(point[0] * dbu - master.getWidth() / 2), int(point[1] * dbu - master.getHeight() / 2))
        inst.setPlacementStatus("PLACED")
        pin = inst.findITerm("CLK")
        leaves.setdefault(clock, []).append((pin, point, pin_cap(pin)))
print(f"clock: {len(gates)} gates and {len(clones)} clones, "
      f"{len(gates) + len(clones)} register clusters")


# MEMORY CLOCK PINS
# A memory clock pin is a cluster of one, so a buffer stands where its gate clone would be and
# brings it to the registers' depth.
memory_buffers = 0
for clock in leaves:
    for iterm in sink_pins(block.findNet(clock)):
        if not iterm.getInst().getMaster().isBlock():
            continue
        x, y = pin_location(iterm)
        name = f"{iterm.getInst().getName().split('.')[0]}_{iterm.getMTerm().getName()}_clock"
        leaves[clock].append(buffer(name, memory_cell, legal_point(x, y, region_of(y)), [iterm]))
        memory_buffers += 1
print(f"clock: {memory_buffers} memory clock pins behind their own buffer")


# TAPS
# A tap drives at most twelve clones or memory buffers within 300 um in one region, light
# enough for 150 ps of slew at their clock pins at the typical corner.
def build_taps(clock):
    taps = {}
    for region, items in sorted(by_region(leaves[clock]).items()):
        for index, group in enumerate(split(items, tap_fanout, tap_diameter, tap_load)):
            point = legal_point(*centroid([point for _, point, _ in group]), region)
            tap = buffer(f"{clock}_tap_{region}_{index}", tap_cell, point, [pin for pin, _, _ in group])
            taps.setdefault(region, []).append((tap, group))
    return taps


# SCAN ENABLE OF THE CLONES
# The functional constraints hold scan_en constant, so repair never buffers its nets. Each tap
# group of gates and clones gets its own buf_8, fed from the lightest scan enable net nearby,
# since several leaf nets of the scan enable tree are already over the slew limit. The
# original gates are taken in too, since they have moved to their first cluster.
# A source must reach the scan_en port through buffers only. The always-enabled gates of the
# synchronizers have their test enable tied low, and their tie nets are on SCE pins too: taken
# as sources, they left the gates of three tap groups closed in shift mode, which the scan
# shift simulation of the closure layout found (chains 3, 4 and 7 never returned their pattern).
def from_scan_en(net, depth=0):
    if any(bterm.getName() == "scan_en" for bterm in net.getBTerms()):
        return True
    drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
    if len(drivers) != 1 or depth > 30:
        return False
    inst = drivers[0].getInst()
    family = inst.getMaster().getName().rsplit("_", 1)[0]
    source = inst.findITerm("A")
    if family not in ("sky130_fd_sc_hd__buf", "sky130_fd_sc_hd__clkbuf") or source is None:
        return False
    return source.getNet() is not None and from_scan_en(source.getNet(), depth + 1)


def scan_enable_nets():
    drivers = {}
    for inst in block.getInsts():
        iterm = inst.findITerm("SCE")
        net = iterm.getNet() if iterm else None
        if net is None or net.getName() in drivers or not from_scan_en(net):
            continue
        source = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if source:
            drivers[net.getName()] = (pin_location(source[0]), net)
    return list(drivers.values())


scan_enable_sources = scan_enable_nets()
scan_enable_buffers = 0
signal_cap = 1.36233e-4                # pF per um, met2, as common.tcl estimates signals


def scan_enable_source(point):
    # Of the nets whose driver is near, the one that stays lightest for its driver's size once
    # the new buffer joins it.
    def distance(entry):
        return abs(entry[0][0] - point[0]) + abs(entry[0][1] - point[1])

    def burden(entry):
        net = entry[1]
        loads = [pin for pin in net.getITerms() if pin.isInputSignal()]
        points = [pin_location(pin) for pin in loads] + [entry[0], point]
        load = sum(pin_cap(pin) for pin in loads) + wire_length(points) * signal_cap
        driver = [pin for pin in net.getITerms() if pin.isOutputSignal()][0].getInst().getMaster().getName()
        strength = int(driver.rsplit("_", 1)[1]) if driver.rsplit("_", 1)[1].isdigit() else 1
        return load / strength

    nearest = sorted(scan_enable_sources, key=distance)
    candidates = [entry for entry in nearest if distance(entry) <= 300.0] or nearest[:5]
    return min(candidates, key=burden)[1]


def distribute_scan_enable(taps):
    global scan_enable_buffers
    for region, entries in taps.items():
        for tap, group in entries:
            pins = [pin.getInst().findITerm("SCE") for pin, _, _ in group]
            pins = [pin for pin in pins if pin is not None]
            if not pins:
                continue
            point = legal_point(*centroid([pin_location(pin) for pin in pins]), region)
            source = scan_enable_source(point)
            name = tap[0].getInst().getName().replace("_tap_", "_scan_enable_")
            master = db.findMaster(scan_enable_cell)
            inst = odb.dbInst_create(block, master, name)
            net = odb.dbNet_create(block, f"{name}_net")
            for pin in pins:
                pin.disconnect()
                pin.connect(net)
            inst.findITerm("X").connect(net)
            inst.findITerm("A").connect(source)
            inst.setLocation(int(point[0] * dbu - master.getWidth() / 2), int(point[1] * dbu - master.getHeight() / 2))
            inst.setPlacementStatus("PLACED")
            scan_enable_buffers += 1


# TRUNK OF clk
# Root beside the pin in the south street, then two levels of clkbuf_16 to the taps, so every
# register is five cells from the pin. The root net stays in the south street and reaches a
# feeder level at the street mouth of each south gap. A band feeder's net passes its gap to
# the band sections, which stand among their taps. A north section stands at the band mouth of
# a north gap and its net passes that gap to taps along the north street. The other clock
# nets stay on one side of a row, apart from south feeders that reach registers in a gap.
clk_taps = build_taps("clk")
distribute_scan_enable(clk_taps)
pin_x, pin_y = (um(value) for value in block.findBTerm("clk").getBBox().ll())

sections = {}
for region, entries in sorted(clk_taps.items()):
    items = [tap for tap, _ in entries]
    if region == "north":
        # Taps by north gap, then sections from the band mouth of each.
        by_gap = {}
        for item in items:
            by_gap.setdefault(min(gaps["north"], key=lambda gap: abs(gap - item[1][0])), []).append(item)
        groups = []
        for gap, members in sorted(by_gap.items()):
            source = legal_point(gap, north_row_bottom - clearance, "band")
            groups += [(source, group) for group in split(members, section_fanout, math.inf, section_load,
                                                          False, source)]
    else:
        groups = [(None, group) for group in split(items, section_fanout, math.inf, section_load)]
    for index, (source, group) in enumerate(groups):
        point = source or legal_point(*centroid([point for _, point, _ in group]), region)
        name = f"clk_section_{region}_{index}"
        section = buffer(name, trunk_cell, point, [pin for pin, _, _ in group])
        gap = min(gaps["south"], key=lambda gap: abs(gap - point[0]))
        sections.setdefault((gap, "south" if region == "south" else "band"), []).append(section)


# Feeders take the sections in order of their bearing from the gap mouth, as many as the load
# allows, so that each feeder serves one slice of the band or street.
def sweep(items, source):
    items = sorted(items, key=lambda item: math.atan2(item[1][1] - source[1], item[1][0] - source[0]))
    groups = [[]]
    for item in items:
        group = groups[-1] + [item]
        if groups[-1] and (len(group) > feeder_fanout
                           or load_of(group, source) > feeder_load):
            groups.append([])
        groups[-1].append(item)
    return groups


feeders = []
mouth_feeders = {}
for (gap, feed), items in sorted(sections.items()):
    mouth = legal_point(gap, south_row_bottom - clearance, "south")
    groups = sweep(items, mouth)
    for group in groups:
        index = len(feeders)
        point = legal_point(mouth[0] + (len(feeders) % 6 - 2.5) * 6.0, mouth[1], "south")
        feeders.append(buffer(f"clk_feeder_{feed}_{index}", trunk_cell, point, [pin for pin, _, _ in group]))
        mouth_feeders.setdefault(mouth, []).append(feeders[-1])

# Root trunk. A root that drove the feeders at both mouths directly carried a net of 1,502 um
# half perimeter, which the global route sent round through the band (2,610 um of wire in
# cinema's routed database of bf6f10a, 1.87 ns of slew at its feeders at ss and 4.275 ns of
# insertion, finding K13). The root now drives a trunk of repeaters along the south street
# that reaches each gap mouth in turn, nearest first, with no segment longer than root_reach.
# A nearer mouth's feeders hang from a stub of repeaters at that mouth, so that every mouth is
# the same number of levels from the root, and the trim below balances what the wires leave.
root_reach = 600.0
root_point = legal_point(pin_x - 20.0, pin_y + 20.0, "south")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


order = sorted(mouth_feeders, key=lambda mouth: distance(root_point, mouth))
stops = []                             # (point, mouth or None), from the root outwards
last = root_point
for mouth in order:
    steps = max(1, math.ceil(distance(last, mouth) / root_reach))
    for step in range(1, steps):
        stops.append(((last[0] + (mouth[0] - last[0]) * step / steps,
                       last[1] + (mouth[1] - last[1]) * step / steps), None))
    stops.append((mouth, mouth))
    last = mouth
levels = len(stops)
downstream = None                      # input of the trunk repeater beyond the current stop
trunk_count = 0
stub_count = 0
for index in range(len(stops) - 1, -1, -1):
    point, mouth = stops[index]
    loads = [downstream[0]] if downstream else []
    if mouth is not None:
        branch = [pin for pin, _, _ in mouth_feeders[mouth]]
        for stub in range(levels - (index + 1)):
            branch = [buffer(f"clk_root_stub_{stub_count}", trunk_cell, legal_point(*mouth, "south"), branch)[0]]
            stub_count += 1
        loads += branch
    downstream = buffer(f"clk_root_trunk_{trunk_count}", trunk_cell, legal_point(*point, "south"), loads)
    trunk_count += 1
root = buffer("clk_root", trunk_cell, root_point, [downstream[0]])
root[0].connect(block.findNet("clk"))
print(f"clock: clk has a root, {trunk_count} trunk and {stub_count} stub repeaters ({levels} levels to every "
      f"mouth), {len(feeders)} feeders, {sum(len(items) for items in sections.values())} sections, "
      f"{sum(len(entries) for entries in clk_taps.values())} taps")

# TRUNK OF ring_clk
# ring_clk enters in the northwest and has only the ring node's gates, so its root stands beside
# the pin and feeds the taps through feeders at the street mouth of the nearest north gap.
ring_taps = build_taps("ring_clk")
distribute_scan_enable(ring_taps)
ring_x, ring_y = (um(value) for value in block.findBTerm("ring_clk").getBBox().ll())
ring_mouth = legal_point(min(gaps["north"], key=lambda gap: abs(gap - ring_x)), north_row_top + clearance, "north")
ring_feeders = []
for group in sweep([tap for entries in ring_taps.values() for tap, _ in entries], ring_mouth):
    point = legal_point(ring_mouth[0] + (len(ring_feeders) - 1) * 6.0, ring_mouth[1], "north")
    ring_feeders.append(buffer(f"ring_clk_feeder_{len(ring_feeders)}", trunk_cell, point,
                               [pin for pin, _, _ in group]))
ring_root = buffer("ring_clk_root", trunk_cell, legal_point(ring_x, ring_y - 20.0, "north"),
                   [pin for pin, _, _ in ring_feeders])
ring_root[0].connect(block.findNet("ring_clk"))
print(f"clock: ring_clk has a root, {len(ring_feeders)} feeders and "
      f"{sum(len(entries) for entries in ring_taps.values())} taps; "
      f"{scan_enable_buffers} scan enable buffers for the clones")

# Every clock gate but the always-enabled ones of the synchronizers (enable tied high, test
# enable tied low in the RTL) must take its test enable from scan_en.
def tied_high(pin):
    net = pin.getNet() if pin else None
    drivers = [item for item in net.getITerms() if item.isOutputSignal()] if net else []
    return bool(drivers) and drivers[0].getMTerm().getName() == "HI"


gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sky130_fd_sc_hd__sdlclkp_")]
closed = [inst.getName() for inst in gates
          if not tied_high(inst.findITerm("GATE")) and not from_scan_en(inst.findITerm("SCE").getNet())]
print(f"clock: {len(gates)} clock gates, {len(closed)} with an enable whose test enable is not scan_en")
if closed:
    print(f"clock: test enable not from scan_en at {closed[:10]}")
    raise SystemExit(1)

# TRUNK WIRES
# Root, feeder and section nets carry the long wires, so CLOCK_TRUNK_NDR = 1 gives them double
# width and spacing on met3 and met4. While any overflow is left, global routing drops the rule
# from one net at a time and starts its 50 iterations again, about 8 minutes a round here.
if os.environ.get("CLOCK_TRUNK_NDR", "0") == "1":
    tcl("create_ndr -name clock_trunk -spacing {met3 *2 met4 *2} -width {met3 *2 met4 *2}")
    trunk_nets = [block.findNet("clk")] + [inst.findITerm("X").getNet() for inst in inserted
                                            if "_root" in inst.getName() or "_feeder_" in inst.getName()
                                            or "_section_" in inst.getName()]
    for net in trunk_nets:
        tcl(f"assign_ndr -ndr clock_trunk -net {{{net.getName()}}}")

# LEGALIZATION AND BALANCING
# The tree is legalized to the nearest free sites before the branches are balanced, and again
# for the delay buffers, then fixed, so that later repair and legalization leave it in place.
tcl("global_connect")
tcl("set_legal_padding")
tcl("detailed_placement")
tcl("source flow/clock_balance.tcl")
tcl("global_connect")
tcl("detailed_placement")
tcl("check_placement -verbose")
# The gates and clones are fixed in place but left open to repair, since their enable pins are
# data loads that repair must be able to buffer, and it stops (RSZ-3006) at a dont_touch load.
buffers = inserted + [inst for inst in block.getInsts() if "_delay_" in inst.getName()]
tree = buffers + gates + clones
for inst in tree:
    inst.setPlacementStatus("FIRM")
for inst in buffers:
    inst.setDoNotTouch(True)

# CLOCK NET EXTENT
# Every clock net but the gap crossers should stay clear of the memories.
worst = (0.0, "")
crossing = []
tree_nets = {name: block.findNet(name) for name in ("clk", "ring_clk")}
for inst in tree:
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            tree_nets[iterm.getNet().getName()] = iterm.getNet()
for _, net in sorted(tree_nets.items()):
    points = [pin_location(iterm) for iterm in net.getITerms()]
    points += [(um(bterm.getBBox().xMin()), um(bterm.getBBox().yMin())) for bterm in net.getBTerms()]
    if len(points) < 2:
        continue
    worst = max(worst, (half_perimeter(points), net.getName()))
    # A memory clock pin lies on its own memory's edge.
    own = [iterm.getInst().getBBox() for iterm in net.getITerms() if iterm.getInst().getMaster().isBlock()]
    own = [(um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())) for box in own]
    if crosses_macro(points, own):
        crossing.append(net.getName())
print(f"clock: longest clock net {worst[1]}, half perimeter {worst[0]:.0f} um")
print(f"clock: {len(crossing)} clock nets whose box overlaps a memory: {' '.join(sorted(crossing))}")

# REPORTS
tcl("set_propagated_clock [all_clocks]")
tcl("estimate_parasitics -placement")
tcl("report_clock_skew")
tcl("report_worst_slack -max")
tcl("report_worst_slack -min")
tcl(f"write_db {os.environ['OUTPUT_DB']}")
