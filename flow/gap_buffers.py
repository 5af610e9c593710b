import os

import odb
from openroad import Design, Tech

# SETTINGS
buffer_cell = "sky130_fd_sc_hd__buf_4"
halo = float(os.environ["MACRO_HALO"])
slot_width = 6.0                       # um, between buffer columns in a gap
buffers_per_um = 2.0                   # of gap width, about 3/4 of its global-route tracks

# The database is read from Python, as in the tree stage.
tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT_DB"])
tcl = design.evalTclString
tcl(open("flow/common.tcl").read().replace("read_db $::env(INPUT_DB)\n", ""))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


# MACRO ROWS AND GAPS BY QUERY
# A memory touching the lower or upper quarter of the core belongs to the south or north row.
core = block.getCoreArea()
core_y0, core_y1 = um(core.yMin()), um(core.yMax())
quarter = (core_y1 - core_y0) / 4
boxes = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        boxes.append((um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())))
rows = {
    "south": sorted((box for box in boxes if box[1] < core_y0 + quarter), key=lambda box: box[0]),
    "north": sorted((box for box in boxes if box[3] > core_y1 - quarter), key=lambda box: box[0]),
}


# CHANNEL BUFFERS
# A net with pins on both sides of a macro row gets a buffer in one of the row's gaps, driving
# the pins on the far side. Placement and global routing then both see the net pass through a
# gap. Left alone, the placer draws such a net straight over a memory, and global routing,
# which searches near the net's box, left 374 of 783 overflow over the staging memory
# (flow cf37f64) with the gap beside it unused. The buffers are not dont_touch, since
# repair_design then stops on the nets that drive them (RSZ-3006), so setup repair runs
# with -skip_buffer_removal instead.
def side_of(x, y, row, gaps):
    y0 = min(box[1] for box in row)
    y1 = max(box[3] for box in row)
    if y < y0:
        return "below"
    if y > y1:
        return "above"
    if any(west - 1.0 <= x <= east + 1.0 for west, east in gaps):
        return None
    return "below" if y < (y0 + y1) / 2 else "above"


def pin_name(term):
    if isinstance(term, odb.dbBTerm):
        return term.getName()
    return f"{term.getInst().getName()}/{term.getMTerm().getName()}"


def terms_of(net):
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if found:
            yield iterm, um(x), um(y), iterm.isOutputSignal()
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        yield bterm, um(box.xCenter()), um(box.yCenter()), bterm.getIoType() == "INPUT"


inserted = 0
for row_name, row in rows.items():
    y0 = min(box[1] for box in row)
    y1 = max(box[3] for box in row)
    gaps = [(west[2], east[0]) for west, east in zip(row, row[1:]) if east[0] - west[2] > 4 * halo]
    slots = {gap: 0 for gap in gaps}
    crossing = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.isSpecial():
            continue
        terms = list(terms_of(net))
        drivers = [term for term in terms if term[3]]
        if len(drivers) != 1:
            continue
        driver_side = side_of(drivers[0][1], drivers[0][2], row, gaps)
        if driver_side is None:
            continue
        far = [term for term in terms if not term[3] and side_of(term[1], term[2], row, gaps) not in (None, driver_side)]
        if far:
            crossing.append((net, drivers[0], far))

    # A net takes the gap that adds the least distance from its driver to its far pins. A gap
    # over its share gives up the nets that lose least by taking another gap.
    def added(gap, driver, far):
        middle = (gap[0] + gap[1]) / 2
        far_x = sum(term[1] for term in far) / len(far)
        return abs(middle - driver[1]) + abs(middle - far_x)

    share = {gap: int(buffers_per_um * (gap[1] - gap[0])) for gap in gaps}
    chosen = [min(gaps, key=lambda gap: added(gap, driver, far)) for net, driver, far in crossing]
    for gap in gaps:
        members = [index for index, taken in enumerate(chosen) if taken == gap]
        if len(members) <= share[gap]:
            continue
        moves = []
        for index in members:
            net, driver, far = crossing[index]
            for other in gaps:
                if other != gap:
                    moves.append((added(other, driver, far) - added(gap, driver, far), index, other))
        for cost, index, other in sorted(moves):
            if sum(taken == gap for taken in chosen) <= share[gap]:
                break
            if chosen[index] == gap and sum(taken == other for taken in chosen) < share[other]:
                chosen[index] = other

    # Buffers stand in columns across the gap and in rows spread over its whole height, so
    # that no mouth of the gap takes all their pins.
    for (net, driver, far), gap in zip(crossing, chosen):
        west, east = gap[0] + halo, gap[1] - halo
        columns = max(int((east - west) // slot_width), 1)
        rows_needed = -(-sum(taken == gap for taken in chosen) // columns)
        index = slots[gap]
        slots[gap] += 1
        x = west + (index % columns + 0.5) * (east - west) / columns
        y = y0 + halo + ((index // columns) + 0.5) * (y1 - y0 - 2 * halo) / rows_needed
        pins = " ".join(pin_name(term[0]) for term in far if not isinstance(term[0], odb.dbBTerm))
        ports = " ".join(pin_name(term[0]) for term in far if isinstance(term[0], odb.dbBTerm))
        load_pins = f"[concat [get_pins -quiet {{{pins}}}] [get_ports -quiet {{{ports}}}]]"
        name = f"gap_buffer_{row_name}_{inserted}"
        tcl(f"insert_buffer -net [get_nets {{{net.getName()}}}] -load_pins {load_pins} -buffer_cell {buffer_cell} "
            f"-location {{{x:.3f} {y:.3f}}} -buffer_name {name} -net_name gap_net_{row_name}_{inserted}")
        buffer = next(iterm.getInst() for iterm in far[0][0].getNet().getITerms() if iterm.isOutputSignal())
        if buffer.getMaster().getName() != buffer_cell or far[0][0].getNet() == net:
            raise SystemExit(f"gaps: no buffer inserted on {net.getName()}")
        inserted += 1
    print(f"gaps: {row_name} row, {len(crossing)} nets crossing, buffers per gap "
          + ", ".join(f"{(gap[0] + gap[1]) / 2:.0f} um {count} of {share[gap]}" for gap, count in slots.items()))

# LEGALIZATION
tcl("set_legal_padding")
tcl("detailed_placement")
tcl("check_placement -verbose")

design.writeDb(os.environ["OUTPUT_DB"])
