import os
import re
import sys

import odb
from openroad import Design, Tech

chain_count = 8

# DESIGN
tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT_DB"])
block = design.getBlock()
db = design.getDb()

scan_flop = re.compile(r"sky130_fd_sc_hd__s(df|edf)\w+_\d+")
clock_gate = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+")
clock_buffer = re.compile(r"sky130_fd_sc_hd__(clkbuf|buf)_\d+")
tie_cell = re.compile(r"sky130_fd_sc_hd__conb_\d+")


def driver_of(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# CLOCK DOMAINS
# A flip-flop belongs to the clock port that its clock pin traces back to, through clock
# gates and buffers.
def clock_root(net):
    for _ in range(32):
        driver = driver_of(net) if net else None
        if driver is None:
            return None
        if isinstance(driver, odb.dbBTerm):
            return driver.getName()
        master = driver.getInst().getMaster().getName()
        if clock_gate.fullmatch(master):
            net = driver.getInst().findITerm("CLK").getNet()
        elif clock_buffer.fullmatch(master):
            net = driver.getInst().findITerm("A").getNet()
        else:
            return None
    return None


flops = [inst for inst in block.getInsts() if scan_flop.fullmatch(inst.getMaster().getName())]
domain = {inst: clock_root(inst.findITerm("CLK").getNet()) for inst in flops}
unknown = [inst.getName() for inst in flops if domain[inst] not in ("clk", "ring_clk")]
if unknown:
    sys.exit(f"scan: no clock port found for {len(unknown)} flip-flops, such as {unknown[:5]}")


# SYNCHRONIZER FIRST STAGES
# A chain never ends on a flip-flop that samples a constant, a port or the other clock domain,
# because its output would then also reach a scan output.
def samples_foreign(inst):
    driver = driver_of(inst.findITerm("D").getNet())
    if driver is None or isinstance(driver, odb.dbBTerm):
        return True
    source = driver.getInst()
    if tie_cell.fullmatch(source.getMaster().getName()):
        return True
    return source in domain and domain[source] != domain[inst]


def end_safely(order):
    for index in range(len(order) - 1, -1, -1):
        if not samples_foreign(order[index]):
            order.append(order.pop(index))
            return order
    sys.exit("scan: every flip-flop of a chain samples another domain")


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# CHAIN MEMBERS
# The clk flip-flops are cut into eight slabs of equal count from west to east. The ring_clk
# flip-flops end chain 0, the westmost, behind a lockup latch, and that chain takes fewer
# clk flip-flops so that all chains have the same length.
main = sorted((inst for inst in flops if domain[inst] == "clk"), key=lambda inst: location(inst))
ring = [inst for inst in flops if domain[inst] == "ring_clk"]
total = len(main) + len(ring)
lengths = [total // chain_count + (1 if index < total % chain_count else 0) for index in range(chain_count)]
lengths[0] -= len(ring)
if lengths[0] < 1:
    sys.exit("scan: the ring_clk flip-flops outnumber one chain")
slabs, start = [], 0
for length in lengths:
    slabs.append(main[start:start + length])
    start += length


# ORDER
# Each chain runs north through the west half of its slab and back south through the east
# half, so that it starts and ends near the scan pins on the south edge. Within a half it
# sweeps east and west in turn across strips four rows high, so that each shift wire joins
# neighbours rather than flip-flops at the same height on opposite sides of the half.
strip_height = 4 * 2.72


def serpentine(members, northward):
    dbu = block.getDbUnitsPerMicron()
    strips = {}
    for inst in members:
        strips.setdefault(int(location(inst)[1] / (strip_height * dbu)), []).append(inst)
    order = []
    for index, strip in enumerate(sorted(strips, reverse=not northward)):
        order += sorted(strips[strip], key=lambda inst: location(inst)[0], reverse=index % 2 == 1)
    return order


def u_order(members):
    by_x = sorted(members, key=lambda inst: location(inst)[0])
    west, east = by_x[:len(by_x) // 2], by_x[len(by_x) // 2:]
    return serpentine(west, True) + serpentine(east, False)


chains = [u_order(slab) for slab in slabs]
for index in range(1, chain_count):
    chains[index] = end_safely(chains[index])


# STITCHING
def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"scan: no port {name}")
    return bterm


def output_net(inst):
    return inst.findITerm("Q").getNet()


for index, chain in enumerate(chains):
    scan_in = port_net(f"scan_in[{index}]")
    if scan_in.getNet() is None:
        scan_in.connect(odb.dbNet_create(block, f"scan_in[{index}]"))
    previous = scan_in.getNet()
    for inst in chain:
        inst.findITerm("SCD").disconnect()
        inst.findITerm("SCD").connect(previous)
        previous = output_net(inst)

    if index == 0:
        # The lockup latch is open while clk is low, so the ring_clk flip-flop that follows
        # takes the value launched one clk edge earlier and no hold race forms between domains.
        last = chain[-1]
        latch = odb.dbInst_create(block, db.findMaster("sky130_fd_sc_hd__dlxtn_1"), "scan_lockup")
        latch.findITerm("D").connect(previous)
        latch.findITerm("GATE_N").connect(last.findITerm("CLK").getNet())
        previous = odb.dbNet_create(block, "scan_lockup_q")
        latch.findITerm("Q").connect(previous)
        location_x, location_y = location(last)
        latch.setLocation(int(location_x), int(location_y))
        latch.setPlacementStatus("PLACED")
        ring_order = end_safely(serpentine(ring, True))
        for inst in ring_order:
            inst.findITerm("SCD").disconnect()
            inst.findITerm("SCD").connect(previous)
            previous = output_net(inst)
        chain += ring_order

    # The RTL ties the scan outputs low. The tie net goes if nothing else reads it.
    scan_out = port_net(f"scan_out[{index}]")
    old_net = scan_out.getNet()
    scan_out.disconnect()
    scan_out.connect(previous)
    if old_net is not None and not old_net.getBTerms() and all(iterm.isOutputSignal() for iterm in old_net.getITerms()):
        drivers = [iterm.getInst() for iterm in old_net.getITerms()]
        odb.dbNet_destroy(old_net)
        for driver in drivers:
            if all(iterm.getNet() is None for iterm in driver.getITerms() if iterm.isOutputSignal()):
                odb.dbInst_destroy(driver)

# SCAN ENABLE TREE
# The scan enable pins are clustered by location into groups of at most 32, each driven by a
# buf_4 at its centre. The leaf buffers are grouped the same way under buf_8 branches, which
# the port buffer drives. Repair then sizes the tree with the rest of the design.
# Every group keeps to one side of each macro row, so that the tree crosses a row only on the
# port buffer's net. Clustered by location alone, 19 of its nets crossed the south row
# (archive revision, flow 2570757), where the gaps have no track to spare.
core = block.getCoreArea()
quarter = (core.yMax() - core.yMin()) / 4
macro_boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
south_row = [box for box in macro_boxes if box.yMin() < core.yMin() + quarter]
north_row = [box for box in macro_boxes if box.yMax() > core.yMax() - quarter]
south_middle = (min(box.yMin() for box in south_row) + max(box.yMax() for box in south_row)) / 2
north_middle = (min(box.yMin() for box in north_row) + max(box.yMax() for box in north_row)) / 2


def region_of(point):
    return 0 if point[1] < south_middle else 2 if point[1] > north_middle else 1


def clusters(members, limit):
    if len(members) <= limit:
        return [members]
    xs = [point for _, point in members]
    width = max(x for x, _ in xs) - min(x for x, _ in xs)
    height = max(y for _, y in xs) - min(y for _, y in xs)
    axis = 0 if width >= height else 1
    ordered = sorted(members, key=lambda member: member[1][axis])
    half = len(ordered) // 2
    return clusters(ordered[:half], limit) + clusters(ordered[half:], limit)


def clusters_by_region(members, limit):
    groups = []
    for region in range(3):
        inside = [member for member in members if region_of(member[1]) == region]
        if inside:
            groups += clusters(inside, limit)
    return groups


def drive(groups, master_name, prefix):
    master = db.findMaster(master_name)
    drivers = []
    for index, group in enumerate(groups):
        buffer = odb.dbInst_create(block, master, f"{prefix}_{index}")
        net = odb.dbNet_create(block, f"{prefix}_{index}_net")
        buffer.findITerm("X").connect(net)
        for iterm, _ in group:
            iterm.connect(net)
        x = sum(point[0] for _, point in group) / len(group)
        y = sum(point[1] for _, point in group) / len(group)
        buffer.setLocation(int(x), int(y))
        buffer.setPlacementStatus("PLACED")
        drivers.append((buffer.findITerm("A"), (x, y)))
    return drivers


port_net = block.findBTerm("scan_en").getNet()
port_buffers = [iterm.getInst() for iterm in port_net.getITerms() if iterm.getInst().getName().startswith("scan_en_buffer")]
if not port_buffers:
    sys.exit("scan: no port buffer on scan_en")
root = port_buffers[0].findITerm("X").getNet()
# The clock gates' test enables hang on the port buffer from synthesis. They join the tree, since
# case analysis hides this net from the repair and sign-off found 36 ns of slew on it.
gate_pins = [iterm for iterm in root.getITerms() if iterm.isInputSignal()]
for iterm in gate_pins:
    iterm.disconnect()
pins = [(inst.findITerm("SCE"), location(inst)) for inst in flops]
pins += [(iterm, location(iterm.getInst())) for iterm in gate_pins]
leaves = drive(clusters_by_region(pins, 32), "sky130_fd_sc_hd__buf_4", "scan_enable_leaf")
branches = drive(clusters_by_region(leaves, 20), "sky130_fd_sc_hd__buf_8", "scan_enable_branch")
trunks = drive(clusters_by_region(branches, 6), "sky130_fd_sc_hd__buf_16", "scan_enable_trunk")
for iterm, _ in trunks:
    iterm.connect(root)
port_buffers[0].swapMaster(db.findMaster("sky130_fd_sc_hd__buf_16"))
print(f"scan: enable tree of {len(trunks)} trunks, {len(branches)} branches and {len(leaves)} leaves, "
      f"{len(gate_pins)} clock gate enables among them")

# RECORD
chain_file = os.environ["CHAIN_FILE"]
with open(chain_file, "w") as record:
    for index, chain in enumerate(chains):
        for inst in chain:
            record.write(f"{index} {inst.getName()}\n")
for index, chain in enumerate(chains):
    print(f"scan: chain {index} has {len(chain)} flip-flops")
print(f"scan: chain 0 ends with {len(ring)} ring_clk flip-flops behind scan_lockup")

design.evalTclString("global_connect")
design.writeDb(os.environ["OUTPUT_DB"])
