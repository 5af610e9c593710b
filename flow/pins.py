import re

# PIN GROUPS
# Each group is a list of name patterns, placed in that order along its side: west and east
# from north to south, north and south from west to east.
west_groups = [[r"ing0_\w+"], [r"ing1_\w+"], [r"ing2_\w+"], [r"ing3_\w+"]]
north_groups = [[r"ring_\w+"]]
east_groups = [[r"hdr_\w+"], [r"dsc_\w+"]]
south_groups = [[r"axi_aw\w+", r"axi_w\w+", r"axi_b\w+", r"axi_ar\w+", r"axi_r\w+"],
                [r"test_mode", r"scan_en", r"scan_in\w*", r"scan_out\w*"],
                [r"rst_n", r"clk"]]

layers = {"west": "met3", "east": "met3", "north": "met2", "south": "met2"}
sizes = {"met2": (0.14, 1.0), "met3": (1.0, 0.30)}

# FIELDS IN CORE COORDINATES, UM
corner_clearance = 20.0
north_field = (20.0, 300.0)            # over the northwest corner
band_clearance = 15.0                  # west and east pins stay inside the centre band
east_pitch = 3.40                      # five met3 tracks
south_pitch = 4.14                     # nine met2 tracks, along the south street
clock_corner_offset = 12.0             # clk from the southeast corner


def bus_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def ordered(bterms, patterns, taken):
    picked = []
    for pattern in patterns:
        group = [term for term in bterms if term not in taken and re.fullmatch(pattern, bus_key(term.getName())[0])]
        group.sort(key=lambda term: bus_key(term.getName()))
        taken.update(group)
        picked += group
    return picked


def place(design, block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_x0, core_y0 = core.xMin() / dbu, core.yMin() / dbu
    core_x1, core_y1 = core.xMax() / dbu, core.yMax() / dbu
    bterms = [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
    taken = set()
    locations = {}

    # CENTRE BAND
    # The band lies between the macro rows on the north and south core edges.
    macro_boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    middle = (core_y0 + core_y1) / 2
    band_bottom = max(box.yMax() / dbu for box in macro_boxes if box.yMax() / dbu < middle)
    band_top = min(box.yMin() / dbu for box in macro_boxes if box.yMin() / dbu > middle)

    # WEST, north to south over the band
    west = [term for group in west_groups for term in ordered(bterms, group, taken)]
    pitch = (band_top - band_bottom - 2 * band_clearance) / max(len(west) - 1, 1)
    for index, term in enumerate(west):
        locations[term] = ("west", band_top - band_clearance - index * pitch)

    # NORTH, west to east over the west band
    north = [term for group in north_groups for term in ordered(bterms, group, taken)]
    start, end = core_x0 + north_field[0], core_x0 + north_field[1]
    pitch = (end - start) / max(len(north) - 1, 1)
    for index, term in enumerate(north):
        locations[term] = ("north", start + index * pitch)

    # EAST, north to south, centred on the band
    east = [term for group in east_groups for term in ordered(bterms, group, taken)]
    top = (band_bottom + band_top) / 2 + east_pitch * (len(east) - 1) / 2
    for index, term in enumerate(east):
        locations[term] = ("east", top - index * east_pitch)

    # SOUTH, west to east, ending with the clock at the southeast corner
    south = [term for group in south_groups for term in ordered(bterms, group, taken)]
    last = core_x1 - clock_corner_offset
    for index, term in enumerate(south):
        locations[term] = ("south", last - (len(south) - 1 - index) * south_pitch)

    left = [term.getName() for term in bterms if term not in taken]
    if left:
        raise SystemExit(f"pins: no side for {left}")

    # PLACEMENT
    die = block.getDieArea()
    die_x1, die_y1 = die.xMax() / dbu, die.yMax() / dbu
    for term, (side, position) in locations.items():
        layer = layers[side]
        width, height = sizes[layer]
        if side == "west":
            x, y = 0.0, position
        elif side == "east":
            x, y = die_x1, position
        elif side == "north":
            x, y = position, die_y1
        else:
            x, y = position, 0.0
        design.evalTclString(f"place_pin -pin_name {{{term.getName()}}} -layer {layer} "
                             f"-location {{{x:.3f} {y:.3f}}} -pin_size {{{width} {height}}} "
                             f"-force_to_die_boundary")
    print(f"pins: west {len(west)}, north {len(north)}, east {len(east)}, south {len(south)}")
