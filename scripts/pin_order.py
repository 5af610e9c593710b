#!/usr/bin/env python3
import argparse
import re
import sys

side_order = ["west", "north", "east", "south", "over"]
signal_layers = {"met2", "met3"}
supply_layer = "met5"


def side_of(box, die):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "over"


# Pins run north to south on the west and east edges and west to east on the others, as in
# the pin plan. Supply straps come last, south to north.
def position_key(row):
    name, direction, side, layer, x, y = row
    along = -y if side in ("west", "east") else x
    if side == "over":
        along = y
    return side_order.index(side), along, name


def write_table(database, output):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    rows = []
    unplaced = []
    for term in block.getBTerms():
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if not boxes:
            unplaced.append(term.getName())
            continue
        direction = term.getIoType().lower()
        for box in boxes:
            x = (box.xMin() + box.xMax()) / 2 / dbu
            y = (box.yMin() + box.yMax()) / 2 / dbu
            rows.append((term.getName(), direction, side_of(box, die), box.getTechLayer().getName(), x, y))
            # A signal pin has one shape, and only its first is listed.
            if term.getSigType() not in ("POWER", "GROUND"):
                break
    if unplaced:
        sys.exit(f"pin_order: {len(unplaced)} ports have no pin shape, such as {unplaced[:3]}")

    rows.sort(key=position_key)
    with open(output, "w") as table:
        table.write(f"{'name':<24} {'direction':<9} {'side':<5} {'layer':<5} {'x_um':>10} {'y_um':>10}\n")
        for name, direction, side, layer, x, y in rows:
            table.write(f"{name:<24} {direction:<9} {side:<5} {layer:<5} {x:10.3f} {y:10.3f}\n")
    ports = len({row[0] for row in rows})
    counts = ", ".join(f"{side} {sum(1 for row in rows if row[2] == side)}" for side in side_order)
    print(f"pin_order: {ports} ports, {len(rows)} shapes ({counts}) in {output}")


# LEF CHECK
# The abstract must carry every port of the table on the same layer, with the signal pins on
# met2 or met3 and the supplies on met5.
def read_lef_pins(path):
    pins = {}
    name = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "PIN" and len(fields) == 2:
            name = fields[1]
            pins[name] = {"direction": None, "use": "SIGNAL", "layers": set()}
        elif name and fields[:2] == ["END", name]:
            name = None
        elif name and fields[0] == "DIRECTION":
            pins[name]["direction"] = fields[1].lower()
        elif name and fields[0] == "USE":
            pins[name]["use"] = fields[1]
        elif name and fields[0] == "LAYER":
            pins[name]["layers"].add(fields[1])
    return pins


def check_lef(lef, table):
    pins = read_lef_pins(lef)
    ports = {}
    for line in open(table).readlines()[1:]:
        name, direction, side, layer, x, y = line.split()
        ports.setdefault(name, (direction, set()))[1].add(layer)
    misses = []
    for name, (direction, layers) in ports.items():
        # The LEF writer keeps the bus brackets that the database escapes.
        pin = pins.get(name) or pins.get(re.sub(r"\\(.)", r"\1", name))
        if pin is None:
            misses.append(f"port {name} is not in the LEF")
            continue
        if pin["direction"] != direction:
            misses.append(f"pin {name} is {pin['direction']} in the LEF, {direction} in the database")
        if pin["layers"] != layers:
            misses.append(f"pin {name} is on {sorted(pin['layers'])} in the LEF, {sorted(layers)} in the database")
        supply = pin["use"] in ("POWER", "GROUND")
        if supply and pin["layers"] != {supply_layer}:
            misses.append(f"supply pin {name} is on {sorted(pin['layers'])}, not {supply_layer}")
        if not supply and not pin["layers"] <= signal_layers:
            misses.append(f"signal pin {name} is on {sorted(pin['layers'])}, outside met2 and met3")
    unescaped = {re.sub(r"\\(.)", r"\1", name) for name in ports}
    extra = [name for name in pins if name not in ports and name not in unescaped]
    if extra:
        misses.append(f"{len(extra)} LEF pins are not ports of the database, such as {extra[:3]}")
    supplies = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND"))
    if len(supplies) < 2:
        misses.append(f"the LEF has supply pins {supplies}, not a power and a ground")
    for miss in misses:
        print(f"pin_order: MISS {miss}")
    print(f"pin_order: {'FAIL' if misses else 'PASS'} {len(pins)} LEF pins against {len(ports)} ports, "
          f"supplies {' '.join(supplies)}")
    return not misses


def main():
    parser = argparse.ArgumentParser(description="Pin order table of a block, and its check against an abstract LEF")
    parser.add_argument("database", nargs="?", help="routed database (under openroad -python)")
    parser.add_argument("table", help="pin order table to write, or to check against with --lef")
    parser.add_argument("--lef", help="abstract LEF to check against an existing table")
    args = parser.parse_args()
    if args.lef:
        sys.exit(0 if check_lef(args.lef, args.table) else 1)
    if not args.database:
        parser.error("give the database, or --lef")
    write_table(args.database, args.table)


main()
