source flow/common.tcl
file mkdir $::env(REPORT_DIR)
set block [ord::get_db_block]
set nets_file $::env(REPORT_DIR)/antenna_mend_nets.txt

# The stage runs in two sessions (MEND_PHASE strip, then repair): the first lists the pins over
# the antenna ratio (it took the diodes off those nets as well while the stage used repair_antennas,
# which refuses a net that has diodes, GRT-0243), and the second places a diode beside each.
if {$::env(MEND_PHASE) eq "strip"} {
  # PINS OVER THE ANTENNA RATIO
  # check_antennas lists every pin of a net over the ratio, and marks the layer ratios that a
  # pin breaks with (VIOLATED). Each such pin is written with its net.
  check_antennas -report_file $::env(REPORT_DIR)/antenna_mend_before.rpt
  set count [ant::antenna_violation_count]
  puts "antenna_mend: $count nets over the ratio"
  set stream [open $::env(REPORT_DIR)/antenna_mend_before.rpt]
  set lines [split [read $stream] "\n"]
  close $stream
  set net_name {}
  set pin_name {}
  set pairs {}
  set counted {}
  foreach line $lines {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
      set pin_name {}
    } elseif {[regexp {^\s+Pin:\s+(\S+) \(\S+\)} $line -> pin_name]} {
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$net_name eq {} || $pin_name eq {}} {
        error "antenna_mend: a violation outside a net and pin in the report: $line"
      }
      if {"$net_name $pin_name" ni $pairs} {
        lappend pairs "$net_name $pin_name"
      }
      if {$net_name ni $counted} {
        lappend counted $net_name
      }
    }
  }
  if {[llength $counted] != $count} {
    error "antenna_mend: $count nets counted, [llength $counted] read from the report"
  }
  set stream [open $nets_file w]
  puts -nonewline $stream [join $pairs "\n"]
  close $stream
  puts "antenna_mend: [llength $pairs] pins over the ratio on [llength $counted] nets"
  write_db $::env(OUTPUT_DB)
  exit
}

set stream [open $nets_file]
set pairs [split [string trim [read $stream]] "\n"]
close $stream
if {$pairs eq {}} {
  puts "antenna_mend: no net to repair"
  write_db $::env(OUTPUT_DB)
  exit
}

# REPAIR
# repair_antennas crashed (signal 11 in dbInst::getBBox under RepairAntennas::setDiodeLoc) on
# nets that fail at a memory pin (cinema at 6eddf25, in a fresh session too) and, in cinema's
# stage of bf6f10a, on a scan enable net whose two failing buffer inputs lie in the band. So
# this stage places the diodes itself: one sky130_fd_sc_hd__diode_2 beside each input of a failing net,
# legalized with every other cell locked (the tie cells keep their padding, npc.2), inside an
# incremental global route, so that the new diode pins get guides. The nets are then routed
# again. A diode on the failing pin's own wire raised a pin's side-area limit on met2 from 400
# to 2,773.88 in the report of that stage, where the pins failed at up to 493.13.
remove_fillers
source flow/grt_layers.tcl
global_route -congestion_iterations 100
global_route -start_incremental
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set nets [dict create]
set diodes 0
foreach pair $pairs {
  # Names are taken as the report writes them: read as a Tcl list, the backslashes of an escaped
  # name (g_budget\[12\]) would be lost and the name no longer found.
  if {![regexp {^(\S+) (\S+)$} $pair -> net_name pin_name]} {
    error "antenna_mend: cannot read the line '$pair' of $nets_file"
  }
  set net [$block findNet $net_name]
  set iterm [$block findITerm $pin_name]
  if {$net eq "NULL" || $iterm eq "NULL" || [$iterm getNet] ne $net} {
    error "antenna_mend: pin $pin_name of net $net_name not found"
  }
  dict set nets $net_name $net
}
# Each standard-cell input of a failing net gets its diode, not only the failing pins: the new
# route of a net changes which pin its long wire reaches. In cinema's stage of 7db05d9 the
# diode beside u_ring_config.u_ring_node.g_budget[12].u_gate.u_cell/GATE cleared that pin,
# and the net's new route left the other clock-gate clone (u_cell_clone_1/GATE) at 468.03
# against 400 on met3, which sign-off's antenna check failed.
dict for {net_name net} $nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || [[$inst getMaster] isBlock]
        || [[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
      continue
    }
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master antenna_mend_diode_$diodes]
    $diode setLocation [$box xCenter] [$box yCenter]
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    incr diodes
  }
}
global_connect
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set before [dict create]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match antenna_mend_diode_* [$inst getName]]} {
    dict set before [$inst getName] [$inst getLocation]
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORT_DIR)/antenna_mend_grt.rpt
puts "antenna_mend: $diodes diodes placed beside the inputs of [dict size $nets] nets"
dict for {name location} $before {
  set inst [$block findInst $name]
  if {[$inst getLocation] ne $location} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
}

# A net on a pin that an earlier attempt found without an access point (DRT-1231) is routed
# again as well (see flow.mk).
foreach file [glob -nocomplain $::env(REPORT_DIR)/antenna_mend_blocked.txt] {
  set stream [open $file]
  foreach entry [split [string trim [read $stream]] "\n"] {
    if {[regexp {^(\S+)/(\S+)$} $entry -> inst_name pin]} {
      set net [[[$block findInst $inst_name] findITerm $pin] getNet]
      dict set nets [$net getName] $net
    }
  }
  close $stream
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "antenna_mend: [dict size $nets] nets routed again"

# ROUTE
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $::env(REPORT_DIR)/antenna_mend_drt.rpt -droute_end_iter $::env(DRT_END_ITER) -verbose 1
} message]
set output [utl::teeStringEnd]
if {$failed} {
  set stream [open $::env(REPORT_DIR)/antenna_mend_blocked.txt a]
  foreach {match entry} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
    puts $stream $entry
    puts "antenna_mend: blocked $entry"
  }
  close $stream
  error $message
}
check_antennas -report_file $::env(REPORT_DIR)/antenna_mend_after.rpt
puts "antenna_mend: [ant::antenna_violation_count] nets over the ratio after the route"

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
write_db $::env(OUTPUT_DB)
