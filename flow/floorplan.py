import math
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pins  # noqa: E402

# SETTINGS
cell_area_estimate = float(os.environ["CELL_AREA_ESTIMATE"])  # archive cells, taps and scan, um2
utilization = float(os.environ["UTILIZATION"])
aspect = float(os.environ["ASPECT"])
halo = float(os.environ["MACRO_HALO"])

site_width = 0.46
row_height = 2.72
core_margin_x = 22 * site_width
core_margin_y = 4 * row_height
west_band = 300.0
vertical_street = 30.0
top_grid, top_offset = 6.9, 0.8

# Macro arrangement, south row first, west to east. The wrappers write on port 0 (south edge,
# address on the west edge) and read on port 1 (north edge, select and address on the east edge).
# Macros whose writer sits east of them are mirrored, so that their port 0 address faces it.
arrangement = [
    [("u_spill_ram", "R0"), ("u_readback_ram", "MY")],
    [("u_hist_b0", "R0"), ("u_hist_b1", "R0"), ("u_state_ram", "MY")],
    [("u_hist_a0", "R0"), ("u_hist_a1", "R0"), ("u_staging_ram", "MY")],
]

# DESIGN
tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
tech.readLef(os.environ["SC_LEF"])
for lef in os.environ["LEF_MACROS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readVerilog(os.environ["NETLIST"])
design.link("foyer_t2")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(value):
    return int(round(value * dbu))


def snap(value, step):
    return math.floor(value / step + 1e-9) * step


# MACROS BY QUERY
macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        wrapper = inst.getName().split(".")[0]
        macros[wrapper] = inst
wanted = [name for row in arrangement for name, _ in row]
missing = sorted(set(wanted) - set(macros))
extra = sorted(set(macros) - set(wanted))
if missing or extra:
    sys.exit(f"floorplan: macros missing {missing}, not arranged {extra}")


def size_of(name):
    master = macros[name].getMaster()
    return master.getWidth() / dbu, master.getHeight() / dbu


# OUTLINE
# The core holds the macros with their halos and the cells at the target utilization.
macro_area = sum((width + 2 * halo) * (height + 2 * halo) for width, height in map(size_of, wanted))
core_area = cell_area_estimate / utilization + macro_area
core_height = round(math.sqrt(core_area / aspect) / row_height) * row_height
core_width = round(core_area / core_height / site_width) * site_width
die_width = core_width + 2 * core_margin_x
die_height = core_height + 2 * core_margin_y
print(f"floorplan: macro area with halos {macro_area:.0f} um2, core {core_width:.2f} x {core_height:.2f} um, "
      f"die {die_width:.2f} x {die_height:.2f} um")

design.evalTclString(
    f"initialize_floorplan -site unithd -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{{core_margin_x:.3f} {core_margin_y:.3f} {core_margin_x + core_width:.3f} "
    f"{core_margin_y + core_height:.3f}}}")

# TRACKS
for layer, x_offset, x_pitch, y_offset, y_pitch in [
        ("li1", 0.23, 0.46, 0.17, 0.34), ("met1", 0.17, 0.34, 0.17, 0.34),
        ("met2", 0.23, 0.46, 0.23, 0.46), ("met3", 0.34, 0.68, 0.34, 0.68),
        ("met4", 0.46, 0.92, 0.46, 0.92), ("met5", 1.70, 3.40, 1.70, 3.40)]:
    design.evalTclString(f"make_tracks {layer} -x_offset {x_offset} -x_pitch {x_pitch} "
                         f"-y_offset {y_offset} -y_pitch {y_pitch}")

# MACRO ROWS
# Streets of equal height run south of, between and north of the three macro rows, because
# every memory has pins on both its north and south edge.
row_heights = [max(size_of(name)[1] for name, _ in row) for row in arrangement]
street = (core_height - sum(row_heights)) / (len(arrangement) + 1)
print(f"floorplan: horizontal streets {street:.2f} um, vertical streets {vertical_street:.2f} um")

row_bottom = core_margin_y + street
for row, row_height_here in zip(arrangement, row_heights):
    x = core_margin_x + west_band
    for name, orient in row:
        width, height = size_of(name)
        # Each top edge sits 0.8 um above a multiple of 6.9 um, where the router reaches the
        # pins above the macro without blocking tracks.
        top = row_bottom + height
        y = top - ((top - top_offset) % top_grid) - height
        inst = macros[name]
        inst.setOrient(orient)
        inst.setLocation(to_dbu(snap(x, site_width)), to_dbu(snap(y, 0.005)))
        inst.setPlacementStatus("FIRM")
        x += width + vertical_street
    row_bottom += row_height_here + street

# HALOS AND ROWS
# Rows are cut around each macro and its halo. Row pieces in the vertical streets are too
# short to get a tap, so they are removed and the streets carry wires only.
design.evalTclString(f"cut_rows -halo_width_x {halo} -halo_width_y {halo} -row_min_width 20")
for inst in macros.values():
    box = inst.getBBox()
    halo_dbu = to_dbu(halo)
    odb.dbBlockage_create(block, box.xMin() - halo_dbu, box.yMin() - halo_dbu,
                          box.xMax() + halo_dbu, box.yMax() + halo_dbu)

# STREET BLOCKAGES
# The global placer fills the vertical streets between memories with logic, and global
# routing then overflows at their mouths. Soft blockages keep them for wires.
for row in arrangement:
    boxes = sorted((macros[name].getBBox() for name, _ in row), key=lambda box: box.xMin())
    for west, east in zip(boxes, boxes[1:]):
        blockage = odb.dbBlockage_create(block, west.xMax(), min(west.yMin(), east.yMin()),
                                         east.xMin(), max(west.yMax(), east.yMax()))
        blockage.setSoft()

# PINS
pins.place(design, block)

design.writeDb(os.environ["OUTPUT_DB"])
