[files]
synth = "build/archive/flow/synth/foyer_t2.v"
odb = "build/archive/flow/final.odb"
gds = "build/archive/flow/final.gds"

# FLOORPLAN OF THE CINEMA REVISION
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Both revisions are delivered in one outline with identical pins and macros (specification, section RTL freeze), so the archive layout keeps the cinema layout's ports, pin shapes and layers, pin edges and order, die and core. Macro masters, locations and orientations are compared with the same database by scripts/check_macros.py in make signoff, because keeping the placement would hold every standard cell as well."

# Archive writes PLT bursts of 1 to 4 beats with ID 1 beside the spill slots, so its write
# address bits 5:3 and ID bit 0 vary. Every constant output of its synthesized netlist is in the
# common list. Write length bits 7:3 are not constant here, although a PLT burst has at most four
# beats, because the PLT writer computes its length at eight bits.
