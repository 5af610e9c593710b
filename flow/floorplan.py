import math
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pins  # noqa: E402

# SETTINGS
cell_area = float(os.environ["CELL_AREA_ARCHIVE"])  # archive cells, taps and scan, um2
utilization = float(os.environ["UTILIZATION"])
aspect = float(os.environ["ASPECT"])
halo = float(os.environ["MACRO_HALO"])

site_width = 0.46
row_height = 2.72
core_margin_x = 22 * site_width
core_margin_y = 4 * row_height
top_grid, top_offset = 6.9, 0.3

# Streets and margins, um. Every memory has pins on its north and south edge, so each row
# keeps a street on its outer side. The south street holds the AXI master beside its pins, and
# the east strip the header output beside the east pins.
north_street = 50.0
south_street = float(os.environ.get("SOUTH_STREET", 60.0))
east_strip = 120.0

# Macro arrangement, west to east. Two rows against the north and south edges leave one
# centre band, across which all east-west traffic runs. Eight memories are 4,449 um wide in
# all, more than two rows hold, so the state memory sits at the east end of the band beside
# the precinct engine. The histogram memories face their read port (port 1) to the band. The
# spill memory faces its read port to the AXI master in the south street, the readback
# memory its write port, and the staging memory its read port to the band. The readback
# memory stands at the east end, over the AXI4 read data pins that fill it, and the staging
# memory, whose write port must be reached from the band, stands between the two gaps.
north_row = [("u_hist_a0", "MX"), ("u_hist_b0", "MX"), ("u_hist_a1", "MX"), ("u_hist_b1", "MX")]
south_row = [("u_spill_ram", "R180"), ("u_staging_ram", "R0"), ("u_readback_ram", "R0")]
band_macro = ("u_state_ram", "MY")
arrangement = [south_row, north_row, [band_macro]]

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
core_area = cell_area / utilization + macro_area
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
# Each top edge sits 0.3 um above a multiple of 6.9 um, the global routing grid, so that the
# grid row above the pins is hardly covered by the macro. At 0.8 um that row offered 0 or 1
# vertical track along the readback memory's read data pins. Trial routes after the tree
# left 1, 8 and 454 overflowing grid cells at 0.3, 0.8 and 1.6 um.
def grid_top(top, upward):
    below = top - ((top - top_offset) % top_grid)
    return below + top_grid if upward and below < top - 1e-6 else below


def place(name, orient, x, y):
    inst = macros[name]
    inst.setOrient(orient)
    inst.setLocation(to_dbu(snap(x, site_width)), to_dbu(snap(y, 0.005)))
    inst.setPlacementStatus("FIRM")


# A row is flush with the west and east core edges, where rows too short for a tap would
# otherwise be left, and its gaps share the rest of the width for the nets between street
# and band.
def place_row(row, bottom_of):
    widths = [size_of(name)[0] for name, _ in row]
    gap = (core_width - sum(widths)) / (len(row) - 1)
    x = core_margin_x
    for (name, orient), width in zip(row, widths):
        if name == row[-1][0]:
            x = core_margin_x + core_width - width
        place(name, orient, x, bottom_of(size_of(name)[1]))
        x += width + gap
    return gap


core_x1 = core_margin_x + core_width
core_y1 = core_margin_y + core_height
north_gap = place_row(north_row, lambda height: grid_top(core_y1 - north_street, False) - height)
south_gap = place_row(south_row, lambda height: grid_top(core_margin_y + south_street + height, True) - height)
if min(north_gap, south_gap) < 4 * halo:
    sys.exit(f"floorplan: row gaps of {north_gap:.1f} and {south_gap:.1f} um leave no room for wires")

band_bottom = max(macros[name].getBBox().yMax() for name, _ in south_row) / dbu + halo
band_top = min(macros[name].getBBox().yMin() for name, _ in north_row) / dbu - halo
name, orient = band_macro
width, height = size_of(name)
top = grid_top((band_bottom + band_top + height) / 2, False)
place(name, orient, core_x1 - east_strip - width, top - height)
print(f"floorplan: centre band {band_bottom:.1f} to {band_top:.1f} um, {band_top - band_bottom:.1f} um high; "
      f"row gaps north {north_gap:.1f} um, south {south_gap:.1f} um")

# HALOS AND ROWS
# Rows are cut around each macro and its halo. Row pieces in the vertical streets are too
# short to get a tap, so they are removed and the streets carry wires only.
design.evalTclString(f"cut_rows -halo_width_x {halo} -halo_width_y {halo} -row_min_width 20")
for inst in macros.values():
    box = inst.getBBox()
    halo_dbu = to_dbu(halo)
    odb.dbBlockage_create(block, box.xMin() - halo_dbu, box.yMin() - halo_dbu,
                          box.xMax() + halo_dbu, box.yMax() + halo_dbu)

# GAP BLOCKAGES
# The global placer fills the gaps between memories in a row with logic, and global routing
# then overflows at their mouths. Soft blockages keep them for wires.
for row in (north_row, south_row):
    boxes = sorted((macros[name].getBBox() for name, _ in row), key=lambda box: box.xMin())
    for west, east in zip(boxes, boxes[1:]):
        blockage = odb.dbBlockage_create(block, west.xMax(), min(west.yMin(), east.yMin()),
                                         east.xMin(), max(west.yMax(), east.yMax()))
        blockage.setSoft()

# PINS
pins.place(design, block)

design.writeDb(os.environ["OUTPUT_DB"])
