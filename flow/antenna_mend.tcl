source flow/common.tcl
file mkdir $::env(REPORT_DIR)
set block [ord::get_db_block]

# NETS OVER THE ANTENNA RATIO
# The global router refuses to repair a net that already carries diodes (GRT-0243), and after
# the ECO round of 1affec4 four such nets were left over the ratio, their diodes beside other
# pins than the one that fails. Their diodes are taken out here, so that the repair places
# them again for the whole net.
check_antennas -report_file $::env(REPORT_DIR)/antenna_mend_before.rpt
set count [ant::antenna_violation_count]
puts "antenna_mend: $count nets over the ratio"
if {$count == 0} {
  write_db $::env(OUTPUT_DB)
  exit
}
set stream [open $::env(REPORT_DIR)/antenna_mend_before.rpt]
set text [read $stream]
close $stream
set nets [dict create]
set diodes 0
foreach {match name} [regexp -all -inline -line {^Net: (\S+)} $text] {
  if {[dict exists $nets $name]} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "antenna_mend: net $name of the report not found"
  }
  dict set nets $name $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
      odb::dbInst_destroy $inst
      incr diodes
    }
  }
}
puts "antenna_mend: $diodes diodes taken off [dict size $nets] nets"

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
