import os
import re
import sys

import odb
from openroad import Design, Tech

# DESIGN
tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT_DB"])
block = design.getBlock()
db = design.getDb()

scan_enable = block.findBTerm("scan_en").getNet()
if scan_enable is None:
    sys.exit("scan: scan_en drives no net")

# FLIP-FLOPS BY QUERY
# Every flip-flop of the kit has a scan twin of the same drive, named with a leading s.
flop_pattern = re.compile(r"sky130_fd_sc_hd__(df\w+|edf\w+)_\d+")
flops = [inst for inst in block.getInsts() if flop_pattern.fullmatch(inst.getMaster().getName())]

# SWAP
# The new cell keeps the instance name and every connection. Its scan enable goes to scan_en,
# and its scan input to its own output until the chains are stitched after global placement.
replaced = {}
for inst in flops:
    twin_name = inst.getMaster().getName().replace("sky130_fd_sc_hd__", "sky130_fd_sc_hd__s", 1)
    twin = db.findMaster(twin_name)
    if twin is None:
        sys.exit(f"scan: no scan twin {twin_name} for {inst.getName()}")
    connections = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()
                   if iterm.getNet() is not None and iterm.getMTerm().getSigType() not in ("POWER", "GROUND")}
    name = inst.getName()
    odb.dbInst_destroy(inst)
    new = odb.dbInst_create(block, twin, name)
    for pin, net in connections.items():
        new.findITerm(pin).connect(net)
    new.findITerm("SCE").connect(scan_enable)
    output = connections.get("Q")
    if output is None:
        sys.exit(f"scan: {name} has no output net")
    new.findITerm("SCD").connect(output)
    replaced[twin_name] = replaced.get(twin_name, 0) + 1

for name, count in sorted(replaced.items()):
    print(f"scan: {count:6d} {name}")
print(f"scan: {sum(replaced.values())} flip-flops replaced")

design.writeDb(os.environ["OUTPUT_DB"])
