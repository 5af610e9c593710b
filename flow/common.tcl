set_thread_count $::env(THREADS)

# DESIGN, LIBRARIES AND CONSTRAINTS
read_db $::env(INPUT_DB)
if {[info exists ::env(CORNERS)] && $::env(CORNERS) eq "slow fast"} {
  # Repair after the tree sees both corners, the memories' typical view in each.
  define_corners slow fast
  read_liberty -corner slow $::env(LIB_SLOW)
  read_liberty -corner fast $::env(LIB_FAST)
  foreach lib $::env(LIB_MACROS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
  }
} else {
  read_liberty $::env(LIB_SLOW)
  foreach lib $::env(LIB_MACROS) {
    read_liberty $lib
  }
}
# Port budgets count from the mean arrival once the tree is built.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
if {[info exists ::env(SDC)]} {
  read_sdc $::env(SDC)
}

# CELLS NOT TO USE
# Probe cells carry metal on every layer, and the low-power cells need supplies of their own.
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# WIRE PARASITICS
# Per-micron values for sky130 met1 to met4 at minimum width, as correlated to extraction for
# the sky130hd platform of OpenROAD-flow-scripts. Signals are estimated on met2, clocks on met3.
set_layer_rc -layer met1 -resistance 8.929e-04 -capacitance 1.72375e-04
set_layer_rc -layer met2 -resistance 8.929e-04 -capacitance 1.36233e-04
set_layer_rc -layer met3 -resistance 1.567e-04 -capacitance 2.14962e-04
set_layer_rc -layer met4 -resistance 1.567e-04 -capacitance 1.48128e-04
set_layer_rc -via via -resistance 4.5e-03
set_layer_rc -via via2 -resistance 3.368786e-03
set_layer_rc -via via3 -resistance 3.76635e-04
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3

# ROUTING LAYERS
# met5 belongs to the chip's power grid, so signals and clocks stay on met1 to met4.
set_routing_layers -signal met1-met4 -clock met3-met4
