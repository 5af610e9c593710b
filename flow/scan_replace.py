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

# FLIP-FLOPS BY QUERY
# Every flip-flop of the kit has a scan twin of the same drive, named with a leading s.
flop_pattern = re.compile(r"sky130_fd_sc_hd__(df\w+|edf\w+)_\d+")
flops = [inst for inst in block.getInsts() if flop_pattern.fullmatch(inst.getMaster().getName())]

# SWAP
# The new cell keeps the instance name and every connection. Its scan input and scan enable
# stay open until the chains are stitched after global placement. A scan enable net to every
# flip-flop during placement made repair rebuild its parasitics for each flip-flop it resized.
replaced = {}
for inst in flops:
    twin_name = inst.getMaster().getName().replace("sky130_fd_sc_hd__", "sky130_fd_sc_hd__s", 1)
    twin = db.findMaster(twin_name)
    if twin is None:
        sys.exit(f"scan: no scan twin {twin_name} for {inst.getName()}")
    connections = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()
                   if iterm.getNet() is not None and iterm.getMTerm().getSigType() not in ("POWER", "GROUND")}
    name = inst.getName()
    group = inst.getGroup()
    odb.dbInst_destroy(inst)
    new = odb.dbInst_create(block, twin, name)
    if group is not None:
        group.addInst(new)
    for pin, net in connections.items():
        new.findITerm(pin).connect(net)
    if connections.get("Q") is None:
        sys.exit(f"scan: {name} has no output net")
    replaced[twin_name] = replaced.get(twin_name, 0) + 1

for name, count in sorted(replaced.items()):
    print(f"scan: {count:6d} {name}")
print(f"scan: {sum(replaced.values())} flip-flops replaced")

design.writeDb(os.environ["OUTPUT_DB"])
