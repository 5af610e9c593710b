import math
import os

import openroad
from openroad import Design, Tech

# SETTINGS
root_cell = "sky130_fd_sc_hd__clkbuf_16"
tap_cell = "sky130_fd_sc_hd__clkbuf_16"
sinks_per_tap = 24
halo = float(os.environ["MACRO_HALO"])
clearance = 4.0

design = Design(Tech())
tcl = design.evalTclString
tcl("source flow/common.tcl")
block = openroad.get_db_block()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


# FLOORPLAN BY QUERY
# The macros stand in a north row and a south row, with one memory in the centre band between
# them. Their halos are the keep-outs of every trunk buffer.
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


def outside_keep_outs(x, y, region):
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


def location(inst):
    box = inst.getBBox()
    return um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2


def pin_location(iterm):
    found, x, y = iterm.getAvgXY()
    return (um(x), um(y)) if found else location(iterm.getInst())


# SINKS OF THE TRUNK
# The trunk ends at taps, and each tap drives the clock gates and memory clock pins nearest to
# it in its own region. Clock tree synthesis then builds the tree below each tap and each gate.
clk = block.findNet("clk")
sinks = [iterm for iterm in clk.getITerms() if iterm.isInputSignal()]
by_region = {name: [] for name in regions}
for iterm in sinks:
    x, y = pin_location(iterm)
    by_region[region_of(y)].append((x, y, iterm))

taps = []
for region, members in by_region.items():
    if not members:
        continue
    members.sort(key=lambda member: member[0])
    count = math.ceil(len(members) / sinks_per_tap)
    for index in range(count):
        group = members[index * len(members) // count:(index + 1) * len(members) // count]
        x = sum(member[0] for member in group) / len(group)
        y = band_centre if region == "band" else sum(member[1] for member in group) / len(group)
        taps.append((region, *outside_keep_outs(x, y, region), [member[2] for member in group]))


def pin_names(iterms):
    return " ".join("{" + iterm.getInst().getName() + "/" + iterm.getMTerm().getName() + "}" for iterm in iterms)


# ROOT, FEED AND SPINE
# The root buffer sits beside the clk pin in the southeast corner. The feed climbs into the band
# through the gap nearest the pin, and a single spine net runs along the band centre. Its wire
# delay is a few picoseconds end to end, so every tap on it starts within that of the others.
pin = block.findBTerm("clk")
pin_x, pin_y = (um(value) for value in pin.getBBox().ll())
root_x, root_y = outside_keep_outs(pin_x - 20.0, pin_y + 20.0, "south street")
south_boxes = sorted((box for box in keep_outs if box[3] < middle), key=lambda box: box[0])
gaps = [((west[2] + east[0]) / 2) for west, east in zip(south_boxes, south_boxes[1:])]
feed_x = min(gaps, key=lambda x: abs(x - pin_x))
entry_x, entry_y = outside_keep_outs(feed_x, south_row_top + 10.0, "band")
spine_x, spine_y = outside_keep_outs((core_x0 + core_x1) / 2, band_centre, "band")

tcl(f"insert_buffer -net clk -buffer_cell {root_cell} -location {{{root_x:.2f} {root_y:.2f}}} "
    f"-buffer_name clk_root -net_name clk_root_net")
tcl(f"insert_buffer -net clk_root_net -buffer_cell {root_cell} -location {{{entry_x:.2f} {entry_y:.2f}}} "
    f"-buffer_name clk_entry -net_name clk_feed")
tcl(f"insert_buffer -net clk_feed -buffer_cell {root_cell} -location {{{spine_x:.2f} {spine_y:.2f}}} "
    f"-buffer_name clk_spine_driver -net_name clk_spine")
print(f"clock: root at ({root_x:.1f}, {root_y:.1f}), entry at ({entry_x:.1f}, {entry_y:.1f}), "
      f"spine driver at ({spine_x:.1f}, {spine_y:.1f}), spine at y = {band_centre:.1f} um")

# TAPS
tap_nets = []
for index, (region, x, y, members) in enumerate(taps):
    name = f"clk_tap_{index}"
    tcl(f"insert_buffer -net clk_spine -buffer_cell {tap_cell} -location {{{x:.2f} {y:.2f}}} "
        f"-load_pins [get_pins {{{pin_names(members)}}}] -buffer_name {name} -net_name {name}")
    tap_nets.append(name)
    print(f"clock: {name} in the {region} at ({x:.1f}, {y:.1f}), {len(members)} sinks")
left = [iterm for iterm in block.findNet("clk_spine").getITerms()
        if iterm.isInputSignal() and not iterm.getInst().getName().startswith("clk_tap_")]
if left:
    raise SystemExit(f"clock: {len(left)} sinks still on the spine")

# The trunk is placed and kept. The legalizer moves each buffer to the nearest free site.
trunk = ["clk_root", "clk_entry", "clk_spine_driver"] + tap_nets
for name in trunk:
    inst = block.findInst(name)
    inst.setDoNotTouch(True)
tcl("set_placement_padding -global -left 0 -right 0")
tcl("set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1")
tcl("detailed_placement")
for name in trunk:
    inst = block.findInst(name)
    inst.setPlacementStatus("FIRM")

# CLOCK GATE DRIVE
# The RTL instantiates the smallest gate. Each one drives a whole register group, so it is
# sized up before the tree is built, to keep the slew at its own loads low.
gate_master = openroad.get_db().findMaster("sky130_fd_sc_hd__sdlclkp_4")
for inst in block.getInsts():
    if inst.getMaster().getName() == "sky130_fd_sc_hd__sdlclkp_1":
        inst.swapMaster(gate_master)

# TREES BELOW THE TAPS
# Every net below a tap is listed, those behind clock gates too, since a gated net that is
# not listed gets no tree. ring_clk is small and gets a tree of its own from its pin.
gated = []
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("sky130_fd_sc_hd__sdlclkp"):
        net = inst.findITerm("GCLK").getNet()
        if net is not None:
            gated.append(net.getName())
clock_nets = tap_nets + ["ring_clk"] + gated
tcl("set_wire_rc -clock -layer met3")
tcl(f"clock_tree_synthesis -clk_nets {{{' '.join(clock_nets)}}} -root_buf {root_cell} "
    f"-buf_list {{sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}} "
    f"-sink_clustering_enable -apply_ndr none")
tcl("set_propagated_clock [all_clocks]")
tcl("detailed_placement")
tcl("check_placement -verbose")
tcl("global_connect")

# REPORTS
tcl("estimate_parasitics -placement")
tcl("report_clock_latency -clock clk")
tcl("report_clock_skew")
tcl("report_worst_slack -max")
tcl("report_worst_slack -min")
tcl(f"write_db {os.environ['OUTPUT_DB']}")
