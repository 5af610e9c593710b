import json
import re
import sys

# The first pass runs in openroad -python and writes the shapes, the second in python3 with
# the klayout module and draws them.
units = [("rate_allocator", "#4e79a7"), ("dram_interface", "#f28e2b"), ("packet_builder", "#59a14f"),
         ("ring_config", "#b07aa1"), ("", "#9c9c9c")]


def dump(database, shapes_path):
    from openroad import Design, Tech
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box_of(box):
        return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]

    shapes = {"die": box_of(block.getDieArea()), "core": box_of(block.getCoreArea()), "macros": [], "cells": {}, "pins": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            shapes["macros"].append(box_of(inst.getBBox()))
            continue
        if re.match(r"sky130_fd_sc_hd__(tap|decap|fill)", master.getName()):
            continue
        top = inst.getName().split(".")[0].lstrip("\\")
        unit = next((name for name, _ in units if name and top == "u_" + name), "")
        shapes["cells"].setdefault(unit, []).append(box_of(inst.getBBox()))
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                shapes["pins"].append(box_of(box))
    json.dump(shapes, open(shapes_path, "w"))


def overflow_boxes(report_path):
    # Each overflowing grid cell of a global route congestion report, widened so that it shows.
    text = open(report_path).read()
    pattern = r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
    return [[float(x0) - 3, float(y0) - 3, float(x1) + 3, float(y1) + 3] for x0, y0, x1, y1 in re.findall(pattern, text)]


def draw(shapes_path, image_path, report_path=None):
    import klayout.db as db
    import klayout.lay as lay
    shapes = json.load(open(shapes_path))
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("placement")

    def add(layer_index, boxes):
        region = top.shapes(layer_index)
        for x0, y0, x1, y1 in boxes:
            region.insert(db.DBox(x0, y0, x1, y1))

    layers = []
    outline = layout.layer(1, 0)
    add(outline, [shapes["die"]])
    layers.append((outline, "#000000", False))
    for index, (unit, colour) in enumerate(units):
        layer = layout.layer(10 + index, 0)
        add(layer, shapes["cells"].get(unit, []))
        layers.append((layer, colour, True))
    macros = layout.layer(2, 0)
    add(macros, shapes["macros"])
    layers.append((macros, "#303030", True))
    pins = layout.layer(3, 0)
    add(pins, [[x0 - 2, y0 - 2, x1 + 2, y1 + 2] for x0, y0, x1, y1 in shapes["pins"]])
    layers.append((pins, "#d62728", True))
    if report_path:
        congestion = layout.layer(4, 0)
        add(congestion, overflow_boxes(report_path))
        layers.append((congestion, "#e00000", True))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "placement"
    for layer, colour, filled in layers:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0 if filled else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(image_path, 1100, 760)


if __name__ == "__main__":
    if sys.argv[1] == "dump":
        dump(sys.argv[2], sys.argv[3])
    else:
        draw(sys.argv[2], sys.argv[3], sys.argv[4] if len(sys.argv) > 4 else None)
