# LIMITS
# The specification's limits in ns. The environment can set others to test the report.
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 3.5}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.6}]
set port_limit [expr {[info exists ::env(PORT_REGISTER_LIMIT)] ? $::env(PORT_REGISTER_LIMIT) : 0.25}]
# Slew at the clock pins of registers, gates and memories, judged at the typical corner only.
set pin_slew_limit 0.150

# CORNER
set corner $::env(CORNER)
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
switch -- $corner {
  slow { set corner_lib $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib }
  fast { set corner_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib }
  typical { set corner_lib $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib }
  default { error "CORNER must be slow, fast or typical, not $corner" }
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : [file rootname [file tail $::env(SDC)]]}]
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 4
}

# CLOCK-PATH SLEW LIMITS
# OpenSTA keeps no query for a clock's slew limit, so the limits that the SDC sets on clock
# paths (set_max_transition -clock_path, or on a clock without -data_path) are recorded as
# the SDC is read.
set clock_slew_limits {}
rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_recorded
proc ::sta::set_slew_limit_clk {clock rise_fall path_type min_max slew} {
  global clock_slew_limits
  if {$path_type eq "clk" && $min_max eq "max"} {
    set name [get_full_name $clock]
    set limit [sta::time_sta_ui $slew]
    if {![dict exists $clock_slew_limits $name] || $limit < [dict get $clock_slew_limits $name]} {
      dict set clock_slew_limits $name $limit
    }
  }
  ::sta::set_slew_limit_clk_recorded $clock $rise_fall $path_type $min_max $slew
}

# DESIGN, VIEWS AND CONSTRAINTS
# One corner per session, because a session with both mixes their clock latencies. The
# single-corner branch of common.tcl reads the Liberty that LIB_SLOW names, so LIB_SLOW is
# pointed at this corner's view. The SDC propagates its clocks once the tree is built.
unset -nocomplain ::env(CORNERS)
set ::env(LIB_SLOW) $corner_lib
set ::env(CLOCK_TREE_BUILT) 1
source flow/common.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} elseif {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE)} {
  # A routed database before detailed routing is routed globally again here, as in the flow.
  source flow/grt_layers.tcl
  global_route -congestion_iterations 100 -allow_congestion
  estimate_parasitics -global_routing
  set parasitics "global-route estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "clock_report: $::env(INPUT_DB), mode $mode, corner $corner ([file tail $corner_lib]), $parasitics"
if {$insertion_limit != 3.5 || $skew_limit != 0.6 || $port_limit != 0.25} {
  puts "clock_report: limits set by the environment, not the specification's 3.5, 0.6 and 0.25 ns"
}

set failures 0
proc judge {label value limit unit detail} {
  global failures
  if {$value <= $limit} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr failures
  }
  puts [format "clock_report: %-32s %8.3f %s  limit %.3f %s  %s  %s" $label $value $unit $limit $unit $verdict $detail]
}

proc cannot_measure {label reason} {
  global failures
  incr failures
  puts [format "clock_report: %-32s FAIL  %s" $label $reason]
}

set clocks {}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  lappend clocks $name
  if {![$clock is_propagated]} {
    cannot_measure "$name propagation" "the clock is not propagated"
  }
}

# SINKS
# Register and memory clock pins, each with the late arrival of its clock's rising edge. Clock
# gates are part of the tree, not sinks. A pin behind an odd number of inverters sees that edge
# as a fall, which shows as its fall arriving half a period before its rise.
proc rising_edge_latency {pin clock} {
  set rise_edge [sta::time_sta_ui [$clock time rise]]
  set fall_edge [sta::time_sta_ui [$clock time fall]]
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  set upright [expr {abs(($fall - $fall_edge) - ($rise - $rise_edge))}]
  set inverted [expr {abs(($rise - $fall_edge) - ($fall - $rise_edge))}]
  return [expr {$upright <= $inverted ? $rise - $rise_edge : $fall - $rise_edge}]
}

set arrivals {}
set sink_names {}
foreach pin [all_registers -clock_pins] {
  dict set sink_names [get_full_name $pin] 1
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set memory [[$inst getMaster] isBlock]
  foreach clock [get_property $pin clocks] {
    set latency [rising_edge_latency $pin $clock]
    dict lappend arrivals [get_full_name $clock] [list $latency [get_full_name $pin] $memory]
  }
}

# TREE CELLS AND CLOCK SLEW
# Every pin of the clock network, from the port through buffers and gates to the sinks.
set tree_cells {}
set worst_slew {}
set worst_pin_slew {}
set network_pins [get_pins -hierarchical *]
foreach port [get_ports *] {
  lappend network_pins [sta::get_port_pin $port]
}
foreach pin $network_pins {
  if {![sta::is_clock $pin]} {
    continue
  }
  set slew [get_property $pin slew_max]
  foreach clock [get_property $pin clocks] {
    set name [get_full_name $clock]
    if {![dict exists $worst_slew $name] || $slew > [lindex [dict get $worst_slew $name] 0]} {
      dict set worst_slew $name [list $slew [get_full_name $pin]]
    }
    if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        dict incr tree_cells $name
      }
    }
    # Antenna diodes on clock nets have no clock pin, so they are left out.
    if {[get_property $pin direction] eq "input" && ![$pin is_top_level_port]} {
      set cell [get_cells -of_objects $pin]
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]
          && ![string match *__diode_* [get_property $cell ref_name]]
          && (![dict exists $worst_pin_slew $name] || $slew > [lindex [dict get $worst_pin_slew $name] 0])} {
        dict set worst_pin_slew $name [list $slew [get_full_name $pin]]
      }
    }
  }
}

# PORT REGISTERS
# Registers whose data pin has a setup check from an input port, and registers that launch
# to an output port. Reset, scan enable and test mode inputs end in recovery checks, path
# delays or nothing, and clock gates are no sinks, so they fall out here.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set port_registers {}
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {[$path_end is_check] && [$path_end check_role] eq "setup"} {
    set clock_pin [[$path_end target_clk_path] pin]
    if {[dict exists $sink_names [get_full_name $clock_pin]]} {
      dict set port_registers [get_full_name $clock_pin] $clock_pin
    }
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {[$path_end is_output_delay]} {
    set start [get_property $path_end startpoint]
    if {[dict exists $sink_names [get_full_name $start]]} {
      dict set port_registers [get_full_name $start] $start
    }
  }
}

# FIGURES BY CLOCK
foreach name $clocks {
  if {![dict exists $arrivals $name]} {
    cannot_measure "$name sinks" "no register or memory clock pin found"
    continue
  }
  if {![dict exists $tree_cells $name]} {
    cannot_measure "$name tree" "no clock buffer or inverter found, so no tree is built"
  }
  set sinks [lsort -real -index 0 [dict get $arrivals $name]]
  lassign [lindex $sinks 0] earliest earliest_pin
  lassign [lindex $sinks end] latest latest_pin
  set register_count 0
  set register_sum 0.0
  foreach sink $sinks {
    lassign $sink arrival pin memory
    if {!$memory} {
      incr register_count
      set register_sum [expr {$register_sum + $arrival}]
    }
  }
  puts [format "clock_report: %-32s %d sinks (%d registers), arrival %.3f to %.3f ns" \
          "$name sinks" [llength $sinks] $register_count $earliest $latest]

  judge "$name insertion delay" $latest $insertion_limit ns $latest_pin
  judge "$name skew" [expr {$latest - $earliest}] $skew_limit ns "$earliest_pin to $latest_pin"

  # The mean is taken over registers only, as for the port budgets in the SDC.
  if {$register_count == 0} {
    cannot_measure "$name port registers" "no register sinks for the mean"
    continue
  }
  set mean [expr {$register_sum / $register_count}]
  set worst_offset -1.0
  set worst_pin ""
  set count 0
  dict for {pin_name pin} $port_registers {
    foreach clock [get_property $pin clocks] {
      if {[get_full_name $clock] ne $name} {
        continue
      }
      incr count
      set latency [rising_edge_latency $pin $clock]
      set offset [expr {abs($latency - $mean)}]
      if {$offset > $worst_offset} {
        set worst_offset $offset
        set worst_pin "$pin_name at [format %.3f $latency] ns"
      }
    }
  }
  if {$count == 0} {
    cannot_measure "$name port registers" "no register on a port path"
  } else {
    judge "$name port registers" $worst_offset $port_limit ns \
      "$count registers, mean [format %.3f $mean] ns, worst $worst_pin"
  }

  if {![dict exists $worst_slew $name]} {
    cannot_measure "$name clock slew" "no clock network pin found"
  } elseif {[dict exists $clock_slew_limits $name]} {
    lassign [dict get $worst_slew $name] slew pin_name
    judge "$name clock slew" $slew [dict get $clock_slew_limits $name] ns $pin_name
  } else {
    lassign [dict get $worst_slew $name] slew pin_name
    puts [format "clock_report: %-32s %8.3f ns  no clock-path limit in the SDC  %s" "$name clock slew" $slew $pin_name]
  }

  if {![dict exists $worst_pin_slew $name]} {
    cannot_measure "$name clock-pin slew" "no register, gate or memory clock pin found"
  } elseif {$corner eq "typical"} {
    lassign [dict get $worst_pin_slew $name] slew pin_name
    judge "$name clock-pin slew" $slew $pin_slew_limit ns $pin_name
  } else {
    lassign [dict get $worst_pin_slew $name] slew pin_name
    puts [format "clock_report: %-32s %8.3f ns  judged at the typical corner  %s" "$name clock-pin slew" $slew $pin_name]
  }
}

# VERDICT
# Limits are judged only on extracted parasitics. An estimate is printed for the flow's own
# use and never passes.
if {$failures > 0} {
  puts "CLOCK REPORT FAIL $failures"
  exit 1
}
if {![info exists ::env(SPEF)]} {
  puts "CLOCK REPORT ESTIMATE, not judged: $parasitics"
  exit 1
}
puts "CLOCK REPORT PASS"
