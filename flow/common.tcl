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

# PIN-DENSE LOGIC
# The header coder's bit string (rtl/header_coder.sv, field builder) ORs seven variable shifts of
# a 96-bit word into the b2_bits register: about 2,100 small gates (nand2_1, nor2_1, o21ai_0,
# inv_1) whose signal pins lie at about twice the block's median density. The detailed route
# spent most of its late passes there (design review finding K11). The combinational fan-in cone
# of the registers that PAD_CONE_REGS names (a regular expression on instance names; empty for
# none) gets PAD_CONE_GPL sites of padding on each side at global placement, against one for
# every other cell, and PAD_CONE_DPL at each legalization up to the global route, so that the
# cone is placed over more area and the later stages' buffers do not fill it in again. The cone
# stops at registers, latches, clock gates, tie cells, memories and clock nets.
proc cone_instances {pattern} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    if {[regexp -- $pattern [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  set seen_nets [dict create]
  set cone [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen_nets [$net getId]]} {
      continue
    }
    dict set seen_nets [$net getId] 1
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [dict exists $cone [$inst getName]]
          || [regexp {__(s?e?df|dl[xr]|s?dlclkp|conb)} [$master getName]]} {
        continue
      }
      dict set cone [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [dict values $cone]
}

proc pad_cone {sites} {
  if {![info exists ::env(PAD_CONE_REGS)] || $::env(PAD_CONE_REGS) eq ""} {
    return
  }
  set insts [cone_instances $::env(PAD_CONE_REGS)]
  foreach inst $insts {
    dpl::set_padding_inst $inst $sites $sites
  }
  puts "padding: [llength $insts] cells of the fan-in cone of /$::env(PAD_CONE_REGS)/ at $sites sites a side"
}

# Padding for each legalization up to the global route: none in general, a site on each side
# of a tie cell (npc.2), and the pin-dense cone's.
proc set_legal_padding {} {
  set_placement_padding -global -left 0 -right 0
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  if {[info exists ::env(PAD_CONE_DPL)]} {
    pad_cone $::env(PAD_CONE_DPL)
  }
}
