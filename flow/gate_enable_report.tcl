source flow/common.tcl
read_spef $::env(SPEF)

# CLOCK GATE ENABLES
# The enable of every gate and clone at the GATE pin, and apart from them the enables that a
# channel buffer drives, whose path crosses a memory row.
set gates [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
set enables [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
if {[llength $enables] == 0} {
  puts "gate_enable: no clock gate enable found"
  exit 1
}
set channel {}
foreach pin $enables {
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {[string match gap_buffer_* [get_full_name [get_cells -of_objects $driver]]]} {
      lappend channel $pin
    }
  }
}

proc worst {pins} {
  set worst ""
  foreach path [find_timing_paths -to $pins -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set all_worst [worst $enables]
set channel_worst [expr {[llength $channel] ? [worst $channel] : ""}]
if {$all_worst eq ""} {
  puts "gate_enable: no timed path to the enables"
  exit 1
}
puts [format "gate_enable: %d enables, worst setup slack %.3f ns" [llength $enables] $all_worst]
if {$channel_worst ne ""} {
  puts [format "gate_enable: %d enables behind a channel buffer, worst setup slack %.3f ns" [llength $channel] $channel_worst]
} else {
  puts "gate_enable: no enable behind a channel buffer"
}
report_checks -to $enables -path_delay max -format full_clock_expanded -digits 3
