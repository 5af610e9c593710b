#!/usr/bin/env python3
import math
import os
import re
import subprocess
import sys

# TARGETS
# From the specification, section Floorplan. Utilization is the placed standard-cell area
# (taps included, fill and decap excluded) over the core less the macros and their halos.
utilization_range = {"cinema": (0.40, 0.50), "archive": (0.43, 0.54)}
routed_range = {"cinema": (0.40, 0.55), "archive": (0.43, 0.58)}  # once the clock tree is built
aspect_range = (1.4, 1.6)
halo_um = 10.0
street_um = 40.0
top_grid_um, top_offset_um, top_tolerance_um = 6.9, 0.3, 0.05
orientation = {
    "u_hist_a0": "MX", "u_hist_b0": "MX", "u_hist_a1": "MX", "u_hist_b1": "MX",
    "u_spill_ram": "R180", "u_readback_ram": "R0", "u_staging_ram": "R0",
    "u_state_ram": "MY",
}
pin_sides = [
    (r"ing[0-3]_\w+", "west"),
    (r"ring_\w+", "north"),
    (r"(hdr|dsc)_\w+", "east"),
    (r"axi_\w+|test_mode|scan_en|scan_in|scan_out|clk|rst_n", "south"),
]
pin_layers = {"met2", "met3", "met4"}
clock_corner_um = 60.0
routing_layers = "met1-met4"
tap_master = "sky130_fd_sc_hd__tapvpwrvgnd_1"
endcap_master = "sky130_fd_sc_hd__decap_3"
flop_pattern = re.compile(r"sky130_fd_sc_hd__(s?e?df\w+)_\d+")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: openroad -python scripts/check_floorplan.py DATABASE")
    from openroad import Design, Tech

    database = sys.argv[1]
    revision = os.environ.get("REVISION", "cinema")
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    misses = []

    def um(value):
        return value / dbu

    # OUTLINE AND UTILIZATION
    core = block.getCoreArea()
    core_width, core_height = um(core.dx()), um(core.dy())
    aspect = core_width / core_height
    if not aspect_range[0] <= aspect <= aspect_range[1]:
        misses.append(f"core aspect {aspect:.2f} outside {aspect_range}")

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    halo_area = sum((um(inst.getBBox().getDX()) + 2 * halo_um) * (um(inst.getBBox().getDY()) + 2 * halo_um) for inst in macros)
    counted = [inst for inst in cells if not re.match(r"sky130_fd_sc_hd__(decap|fill)", inst.getMaster().getName())]
    cell_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in counted)
    utilization = cell_area / (core_width * core_height - halo_area)
    tree_built = block.findInst("clk_root") is not None
    low, high = (routed_range if tree_built else utilization_range)[revision]
    print(f"check: core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}, "
          f"standard cells {cell_area:.0f} um2, utilization {100 * utilization:.1f}%")
    if not low <= utilization <= high:
        stage = "with the tree" if tree_built else "before the tree"
        misses.append(f"utilization {100 * utilization:.1f}% outside {100 * low:.0f} to {100 * high:.0f}% "
                      f"for {revision} {stage}")

    # MACROS
    placed = {}
    for inst in macros:
        wrapper = inst.getName().split(".")[0]
        placed[wrapper] = inst
        want = orientation.get(wrapper)
        if want is None:
            misses.append(f"macro {inst.getName()} is not in the arrangement")
        elif inst.getOrient() != want:
            misses.append(f"macro {inst.getName()} is {inst.getOrient()}, designed {want}")
        top = um(inst.getBBox().yMax())
        offset = (top - top_offset_um) % top_grid_um
        if min(offset, top_grid_um - offset) > top_tolerance_um:
            misses.append(f"macro {inst.getName()} top edge {top:.3f} um is not {top_offset_um} um above a multiple of {top_grid_um} um")
        box = inst.getBBox()
        north_gap = um(core.yMax() - box.yMax())
        south_gap = um(box.yMin() - core.yMin())
        if north_gap < street_um or south_gap < street_um:
            misses.append(f"macro {inst.getName()} leaves {south_gap:.1f} um south and {north_gap:.1f} um north to the core edge")
    for name in sorted(set(orientation) - set(placed)):
        misses.append(f"macro {name} is missing")
    for first in macros:
        for second in macros:
            if first.getId() >= second.getId():
                continue
            a, b = first.getBBox(), second.getBBox()
            gap_x = max(b.xMin() - a.xMax(), a.xMin() - b.xMax())
            gap_y = max(b.yMin() - a.yMax(), a.yMin() - b.yMax())
            if gap_x < 0 and um(gap_y) < street_um:
                misses.append(f"macros {first.getName()} and {second.getName()} leave a street of {um(gap_y):.1f} um")
            elif gap_y < 0 and um(gap_x) < 2 * halo_um:
                misses.append(f"macros {first.getName()} and {second.getName()} are {um(gap_x):.1f} um apart")

    # KEEP-OUTS
    # Each macro has a hard blockage of its halo, no row runs under it, and no standard cell
    # has its centre inside it.
    halo = int(round(halo_um * dbu))
    keep_outs = []
    for inst in macros:
        box = inst.getBBox()
        keep_outs.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    hard = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    for inst, keep_out in zip(macros, keep_outs):
        if not any(b.xMin() <= keep_out[0] and b.yMin() <= keep_out[1] and b.xMax() >= keep_out[2] and b.yMax() >= keep_out[3]
                   for b in hard):
            misses.append(f"macro {inst.getName()} has no blockage over its {halo_um} um halo")
    for row in block.getRows():
        box = row.getBBox()
        for x0, y0, x1, y1 in keep_outs:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                misses.append(f"row {row.getName()} runs under a macro halo")
                break
    # Cell centres are judged once the placement is legal. Global placement may still leave
    # cells over a macro, which legalization moves out.
    site_width = block.getRows()[0].getSite().getWidth()
    row_starts = {}
    for row in block.getRows():
        row_starts.setdefault(row.getBBox().yMin(), []).append(row.getBBox().xMin())
    legal = sum(1 for inst in cells if inst.getBBox().yMin() in row_starts and any(
        (inst.getBBox().xMin() - x) % site_width == 0 for x in row_starts[inst.getBBox().yMin()]))
    legalized = legal == len(cells)
    if legalized:
        inside = 0
        for inst in cells:
            box = inst.getBBox()
            x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
            if any(x0 < x < x1 and y0 < y < y1 for x0, y0, x1, y1 in keep_outs):
                inside += 1
        if inside:
            misses.append(f"{inside} standard cells have their centre inside a macro halo")
    else:
        print(f"check: note: {len(cells) - legal} cells are not legalized yet, so cell centres in halos are not judged")

    # PINS
    die = block.getDieArea()
    sides_seen = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = re.sub(r"\[\d+\]$", "", term.getName())
        want = next((side for pattern, side in pin_sides if re.fullmatch(pattern, name)), None)
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if not boxes:
            misses.append(f"pin {term.getName()} is not placed")
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        if box.xMin() <= die.xMin():
            side = "west"
        elif box.xMax() >= die.xMax():
            side = "east"
        elif box.yMax() >= die.yMax():
            side = "north"
        elif box.yMin() <= die.yMin():
            side = "south"
        else:
            side = "inside"
        sides_seen[term.getName()] = (side, um(box.xMin()), um(box.yMin()))
        if want is None:
            misses.append(f"pin {term.getName()} has no side in the pin plan")
        elif side != want:
            misses.append(f"pin {term.getName()} is on the {side} side, planned {want}")
        if layer not in pin_layers:
            misses.append(f"pin {term.getName()} is on {layer}, outside met2 to met4")
    for name in ("clk", "rst_n"):
        if name in sides_seen:
            side, x, y = sides_seen[name]
            corner = math.hypot(um(die.xMax()) - x, y - um(die.yMin()))
            if corner > clock_corner_um:
                misses.append(f"pin {name} is {corner:.0f} um from the southeast corner")
    axi_x = [x for name, (side, x, y) in sides_seen.items() if name.startswith("axi_")]
    test_x = [x for name, (side, x, y) in sides_seen.items() if re.match(r"test_mode|scan_", name)]
    if axi_x and test_x and min(test_x) < max(axi_x):
        misses.append("the test pins are not east of the AXI field")

    # TAPS
    taps = [inst for inst in cells if inst.getMaster().getName() == tap_master]
    endcaps = [inst for inst in cells if inst.getMaster().getName() == endcap_master]
    if not taps:
        misses.append("no tap cells")
    if not endcaps:
        misses.append("no end-cap cells")
    rows_at = {}
    for row in block.getRows():
        rows_at.setdefault(row.getBBox().yMin(), []).append(row)
    tapped_rows = set()
    for tap in taps:
        box = tap.getBBox()
        for row in rows_at.get(box.yMin(), []):
            if row.getBBox().xMin() <= box.xMin() < row.getBBox().xMax():
                tapped_rows.add(row.getName())
    untapped = [row.getName() for row in block.getRows() if row.getName() not in tapped_rows]
    if untapped:
        misses.append(f"{len(untapped)} rows have no tap, such as {untapped[:3]}")

    # SCAN
    flops = [inst for inst in cells if flop_pattern.fullmatch(inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sky130_fd_sc_hd__s")]
    # Scan inputs and enables are connected when the chains are stitched after global placement.
    stitched = block.findInst("scan_lockup") is not None
    scan_enable = block.findBTerm("scan_en").getNet()
    off_enable = [inst.getName() for inst in flops if stitched and (inst.findITerm("SCE").getNet() is None
                                                                    or inst.findITerm("SCD").getNet() is None)]
    print(f"check: {len(flops)} flip-flops ({'stitched' if stitched else 'not stitched'}), {len(taps)} taps, "
          f"{len(endcaps)} end caps, {len(macros)} macros")
    if not flops:
        misses.append("no flip-flops")
    if plain:
        misses.append(f"{len(plain)} flip-flops have no scan, such as {plain[:3]}")
    if off_enable:
        misses.append(f"{len(off_enable)} stitched flip-flops have an open scan input or enable")
    if scan_enable is None:
        misses.append("scan_en drives nothing")

    # FLOW SETTINGS
    flow_dir = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")
    common = open(os.path.join(flow_dir, "common.tcl")).read()
    layers = re.search(r"set_routing_layers -signal (\S+) -clock (\S+)", common)
    if not layers:
        misses.append("flow/common.tcl sets no routing layers")
    elif layers.group(1) != routing_layers or not set(layers.group(2).split("-")) <= {"met1", "met2", "met3", "met4"}:
        misses.append(f"routing layers {layers.group(1)} and {layers.group(2)}, planned {routing_layers}")
    settings = dict(re.findall(r"^(\w+)\s*:=\s*(\S+)", open(os.path.join(flow_dir, "flow.mk")).read(), re.M))
    if float(settings.get("MACRO_HALO", 0)) < halo_um:
        misses.append(f"flow halo {settings.get('MACRO_HALO')} um is under {halo_um} um")
    if float(settings.get("UTILIZATION", 0)) != 0.47:
        misses.append(f"flow utilization {settings.get('UTILIZATION')} is not the archive target 0.47")

    # VERDICT
    for miss in misses:
        print(f"check: MISS {miss}")
    print(f"check: {'FAIL' if misses else 'PASS'} {database}")
    sys.exit(1 if misses else 0)


main()
