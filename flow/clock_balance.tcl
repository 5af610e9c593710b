# SKEW TRIM
# The tree is balanced by its structure, and what is left is trimmed with clock delay cells
# ahead of a tap or ahead of a clone. Nothing is added between a clone and its registers,
# because a gate clocked earlier than its registers loses that time on its enable path.
# The tree stage trims on placement parasitics. After global routing the same trim runs on
# routed parasitics, with clock_parasitics set to -global_routing, since routes through the
# gaps make some branches later than the estimate. Each batch of trim cells is then legalized
# and routed incrementally (with clock_route_options, such as -allow_congestion) before the
# parasitics are estimated again.
if {![info exists ::clock_parasitics]} {
  set ::clock_parasitics -placement
}
if {![info exists ::clock_route_options]} {
  set ::clock_route_options {}
}

proc open_edits {} {
  if {$::clock_parasitics eq "-global_routing"} {
    global_route -start_incremental
  }
}

proc close_edits {} {
  if {$::clock_parasitics eq "-global_routing"} {
    detailed_placement
    global_route -end_incremental {*}$::clock_route_options
  }
  estimate_parasitics $::clock_parasitics
}

set_propagated_clock [all_clocks]
estimate_parasitics $::clock_parasitics

set block [ord::get_db_block]
set window 0.12
# Delays at the slow corner with a clone or tap as load, taken near the top of their range so
# that a trim never overshoots the latest branch, which would raise the target for the rest.
# The drive-2 cells have about the delay of the drive-1 cells and half their output slew: the
# clkbuf_1 trims reached 0.21 ns at ss after legalization, 0.19 ns at a clone at tt.
set delay_cells {
  1.05 sky130_fd_sc_hd__clkdlybuf4s50_2
  0.75 sky130_fd_sc_hd__clkdlybuf4s25_2
  0.55 sky130_fd_sc_hd__clkdlybuf4s15_2
  0.28 sky130_fd_sc_hd__clkbuf_2
}

proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  return [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
}

proc clock_input {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm A]
  }
  return $iterm
}

# The head of a branch is the clone that drives its registers, or the buffer of a memory pin.
proc branch_arrivals {} {
  set latest [dict create]
  foreach pin [all_registers -clock_pins] {
    set head [driver_of $pin]
    if {[llength $head] != 1} {
      continue
    }
    set master [get_property $head ref_name]
    if {![string match *sdlclkp* $master] && ![string match *_clock [get_full_name $head]]} {
      continue
    }
    set clock [get_full_name [lindex [get_property $pin clocks] 0]]
    set arrival [get_property $pin arrival_max_rise]
    set key [list $clock [get_full_name $head]]
    if {![dict exists $latest $key] || $arrival > [lindex [dict get $latest $key] 1]} {
      dict set latest $key [list [sta::sta_to_db_inst $head] $arrival]
    }
  }
  return $latest
}

set delay_count 0
proc add_delay {inst short} {
  set cell {}
  foreach {delay name} $::delay_cells {
    if {$delay <= $short} {
      set cell $name
      break
    }
  }
  if {$cell eq {}} {
    return 0
  }
  set iterm [clock_input $inst]
  set feed [$iterm getNet]
  # After the tree stage the tree is dont_touch, so the head is opened for the edit and the
  # trim cell is fixed like the rest.
  set fixed [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  # A later trim run must not reuse the name of an earlier trim cell or its net.
  incr ::delay_count
  set name "[$inst getName]_delay_$::delay_count"
  while {[$::block findInst $name] ne "NULL" || [$::block findNet "${name}_net"] ne "NULL"} {
    incr ::delay_count
    set name "[$inst getName]_delay_$::delay_count"
  }
  set master [[ord::get_db] findMaster $cell]
  set buffer [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block "${name}_net"]
  $net setSigType CLOCK
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  set box [$inst getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  $inst setDoNotTouch $fixed
  $buffer setDoNotTouch $fixed
  return 1
}

proc latest_by_clock {branches} {
  set targets [dict create]
  foreach {key entry} $branches {
    set clock [lindex $key 0]
    set arrival [lindex $entry 1]
    if {![dict exists $targets $clock] || $arrival > [dict get $targets $clock]} {
      dict set targets $clock $arrival
    }
  }
  return $targets
}

# TAPS
# A tap whose every branch is early gets the common part of the trim at its input.
set branches [branch_arrivals]
set targets [latest_by_clock $branches]
set tap_short [dict create]
foreach {key entry} $branches {
  lassign $entry head arrival
  set tap {}
  foreach iterm [[[clock_input $head] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap $iterm
    }
  }
  if {$tap eq {}} {
    continue
  }
  set short [expr {[dict get $targets [lindex $key 0]] - $arrival}]
  set name [[$tap getInst] getName]
  if {![dict exists $tap_short $name] || $short < [lindex [dict get $tap_short $name] 1]} {
    dict set tap_short $name [list [$tap getInst] $short]
  }
}
set added 0
open_edits
foreach {name entry} $tap_short {
  lassign $entry tap short
  if {[string match *_tap_* $name] && $short > $window} {
    incr added [add_delay $tap $short]
  }
}
puts "clock: trim at the taps, $added delay cells"
close_edits

# CLONES AND MEMORY BUFFERS
for {set pass 1} {$pass <= 4} {incr pass} {
  set branches [branch_arrivals]
  set targets [latest_by_clock $branches]
  set spread [dict create]
  set added 0
  open_edits
  foreach {key entry} $branches {
    lassign $entry head arrival
    set clock [lindex $key 0]
    set short [expr {[dict get $targets $clock] - $arrival}]
    if {![dict exists $spread $clock] || $short > [dict get $spread $clock]} {
      dict set spread $clock $short
    }
    if {$short > $window} {
      incr added [add_delay $head $short]
    }
  }
  foreach {clock value} $spread {
    puts [format "clock: trim pass %d, %s latest branch %.3f ns, earliest %.3f ns below it" \
      $pass $clock [dict get $targets $clock] $value]
  }
  puts "clock: trim pass $pass, $added delay cells"
  close_edits
  if {$added == 0} {
    break
  }
}
