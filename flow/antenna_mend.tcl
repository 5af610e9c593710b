source flow/common.tcl
file mkdir $::env(REPORT_DIR)
set block [ord::get_db_block]
set nets_file $::env(REPORT_DIR)/antenna_mend_nets.txt

# The stage runs in two sessions (MEND_PHASE strip, then repair), so that the repair starts
# from a database that no longer holds the diodes taken off.
if {$::env(MEND_PHASE) eq "strip"} {
  # NETS OVER THE ANTENNA RATIO
  # The global router refuses to repair a net that already carries diodes (GRT-0243), and
  # after the ECO round of 1affec4 four such nets were left over the ratio, their diodes beside
  # other pins than the one that fails. Their diodes are taken out here, so that the repair
  # places them again for the whole net.
  check_antennas -report_file $::env(REPORT_DIR)/antenna_mend_before.rpt
  set count [ant::antenna_violation_count]
  puts "antenna_mend: $count nets over the ratio"
  set stream [open $::env(REPORT_DIR)/antenna_mend_before.rpt]
  set text [read $stream]
  close $stream
  # A net whose failing pin is a memory input keeps its diodes: repair_antennas crashed on two
  # such nets (signal 11 in dbInst::getBBox under RepairAntennas::setDiodeLoc, cinema at
  # 6eddf25, csb1 of the spill memory and addr0[0] of the state memory), in a fresh session too.
  set names {}
  set counted {}
  set diodes 0
  foreach {match name pin master} [regexp -all -inline -line {^Net: (\S+)\n\s+Pin:\s+(\S+) \((\S+)\)} $text] {
    if {$name in $counted} {
      continue
    }
    lappend counted $name
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "antenna_mend: net $name of the report not found"
    }
    if {[[[ord::get_db] findMaster $master] isBlock]} {
      puts "antenna_mend: net $name over the ratio at memory pin $pin, left as it is"
      continue
    }
    lappend names $name
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
        odb::dbInst_destroy $inst
        incr diodes
      }
    }
  }
  if {[llength $counted] != $count} {
    error "antenna_mend: $count nets counted, [llength $counted] read from the report"
  }
  set stream [open $nets_file w]
  puts -nonewline $stream [join $names "\n"]
  close $stream
  puts "antenna_mend: $diodes diodes taken off [llength $names] nets"
  write_db $::env(OUTPUT_DB)
  exit
}

set stream [open $nets_file]
set names [split [string trim [read $stream]] "\n"]
close $stream
if {$names eq {}} {
  puts "antenna_mend: no net to repair"
  write_db $::env(OUTPUT_DB)
  exit
}
set nets [dict create]
foreach name $names {
  dict set nets $name [$block findNet $name]
}

# REPAIR
# As in the antenna stage, the fill comes out, every net is routed globally again and the
# routed cells are locked while the diodes are legalized, except the tie cells, which keep
# their padding (npc.2).
remove_fillers
source flow/grt_layers.tcl
global_route -congestion_iterations 100
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set before [dict create]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set before [$inst getName] [$inst getLocation]
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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
