# Routed clock wire by layer.
#
#   openroad -python -exit -no_splash scripts/clock_wire_layers.py DATABASE
#
# Walks the routed wire of every net of signal type CLOCK and sums its segment lengths by
# layer, separately for leaf nets (those that reach a flip-flop, latch or memory clock pin)
# and for the nets above them (root, feeders, sections, taps, clock gate inputs). Vias are
# not counted. Fails on a database without routed clock wire.
import collections
import re
import sys

import odb

SEQUENTIAL = re.compile(r"^sky130_fd_sc_hd__(s?e?df|dlx|dlrt|dfxbp|dfbb|dfrbp|dfsbp)")


def is_leaf(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        master = iterm.getInst().getMaster()
        if master.isBlock() or SEQUENTIAL.match(master.getName()):
            return True
    return False


def wire_by_layer(wire, totals):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    layer = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            last = None
            layer = decoder.getLayer().getName()
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            point = (point[0], point[1])
            if last is not None and layer is not None:
                totals[layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            if decoder.getLayer() is not None:
                layer = decoder.getLayer().getName()


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = db.getTech().getDbUnitsPerMicron()
    totals = {"leaf": collections.Counter(), "above": collections.Counter()}
    counts = collections.Counter()
    for net in block.getNets():
        if net.getSigType() != "CLOCK" or net.getWire() is None:
            continue
        kind = "leaf" if is_leaf(net) else "above"
        counts[kind] += 1
        wire_by_layer(net.getWire(), totals[kind])
    if not counts:
        print("clock_wire: FAIL no routed clock net in " + sys.argv[1])
        sys.exit(1)
    for kind in ("leaf", "above"):
        total = sum(totals[kind].values())
        if total == 0:
            print("clock_wire: %s nets %d, no wire" % (kind, counts[kind]))
            continue
        layers = ", ".join("%s %.0f um (%.0f%%)" % (name, length / dbu, 100.0 * length / total)
                           for name, length in sorted(totals[kind].items()))
        print("clock_wire: %s nets %d, %.0f um: %s" % (kind, counts[kind], total / dbu, layers))


main()
