# SKEW BALANCING
# Register groups that are small or close to their gate arrive early. Each early leaf, and each
# memory pad chain, gets clock delay buffers ahead of its input until its latest register is
# within the window below the latest leaf of its clock. The buffers ahead of a leaf leave the
# slew at the registers as it was.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set window 0.15
set delay_cells {
  1.00 sky130_fd_sc_hd__clkdlybuf4s50_1
  0.55 sky130_fd_sc_hd__clkdlybuf4s25_1
  0.30 sky130_fd_sc_hd__clkdlybuf4s15_1
}

proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  return [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
}

# The head of a register's branch is its leaf buffer, or the last pad of a memory pin. Leaves
# of one driver differ in load and wire, so each is balanced on its own.
proc branch_head {pin} {
  set cell [driver_of $pin]
  set name [get_full_name $cell]
  if {[string match *_leaf_* $name] || [string match *_pad_2 $name]} {
    return $cell
  }
  return {}
}

proc branch_arrivals {} {
  set latest [dict create]
  foreach pin [all_registers -clock_pins] {
    set head [branch_head $pin]
    if {$head eq {}} {
      continue
    }
    set clock [get_full_name [lindex [get_property $pin clocks] 0]]
    set arrival [get_property $pin arrival_max_rise]
    set key [list $clock [get_full_name $head]]
    if {![dict exists $latest $key] || $arrival > [lindex [dict get $latest $key] 1]} {
      dict set latest $key [list $head $arrival]
    }
  }
  return $latest
}

proc add_delay {head cell_name} {
  set inst [sta::sta_to_db_inst $head]
  set iterm [$inst findITerm A]
  set feed [$iterm getNet]
  set name "[$inst getName]_delay_[clock_delay_count]"
  set master [[ord::get_db] findMaster $cell_name]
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
}

set delay_count 0
proc clock_delay_count {} {
  incr ::delay_count
  return $::delay_count
}

for {set pass 1} {$pass <= 5} {incr pass} {
  set branches [branch_arrivals]
  set targets [dict create]
  foreach {key entry} $branches {
    set clock [lindex $key 0]
    set arrival [lindex $entry 1]
    if {![dict exists $targets $clock] || $arrival > [dict get $targets $clock]} {
      dict set targets $clock $arrival
    }
  }
  set added 0
  set spread [dict create]
  foreach {key entry} $branches {
    lassign $entry head arrival
    set clock [lindex $key 0]
    set short [expr {[dict get $targets $clock] - $arrival}]
    if {![dict exists $spread $clock] || $short > [dict get $spread $clock]} {
      dict set spread $clock $short
    }
    if {$short <= $window} {
      continue
    }
    foreach {delay cell} $delay_cells {
      if {$short >= $delay} {
        add_delay $head $cell
        incr added
        break
      }
    }
    if {$short < 0.30} {
      add_delay $head sky130_fd_sc_hd__clkbuf_1
      incr added
    }
  }
  foreach {clock value} $spread {
    puts [format "clock: balance pass %d, %s latest branch %.3f ns, earliest %.3f ns below it" \
      $pass $clock [dict get $targets $clock] $value]
  }
  puts "clock: balance pass $pass, $added delay buffers added"
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
