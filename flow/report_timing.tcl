source flow/common.tcl
set report_dir $::env(REPORT_DIR)
set stage $::env(STAGE)
set mode $::env(MODE)
file mkdir $report_dir
set prefix $report_dir/${stage}_${mode}

# PARASITICS
# Placement estimates with ideal clocks, since the tree is not built yet.
estimate_parasitics -placement

# SUMMARY
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
set violators [llength [sta::endpoint_violation_count max]]
set summary [open $prefix.summary w]
puts $summary [format "stage %s mode %s corner ss_100C_1v60" $stage $mode]
puts $summary [format "setup WNS %.3f ns TNS %.2f ns" [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns]]
puts $summary [format "hold WNS %.3f ns TNS %.2f ns" [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns]]
puts $summary [format "setup violating endpoints %d" [sta::endpoint_violation_count max]]
puts $summary [format "hold violating endpoints %d" [sta::endpoint_violation_count min]]
set cell_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts $summary [format "standard-cell area %.0f um2 (taps included, decap excluded)" [expr {$cell_area / $dbu / $dbu}]]
close $summary

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 3 \
  -fields {slew cap fanout input_pins} > $prefix.paths
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 > $prefix.hold

# WORST PATHS BY UNIT
# A unit is the first two levels of the register's hierarchical name.
proc unit_of {pin} {
  set name [get_full_name $pin]
  set instance [lindex [split $name /] 0]
  set levels [split $instance .]
  if {[llength $levels] < 2} {
    return "(top)"
  }
  return [join [lrange $levels 0 [expr {min(2, [llength $levels] - 1) - 1}]] .]
}

set units [open $prefix.units w]
puts $units [format "%-8s %-40s %-40s %s" slack "start unit" "end unit" "endpoint"]
set ends [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach path_end [lrange $ends 0 9] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  puts $units [format "%-8.3f %-40s %-40s %s" [get_property $path_end slack] [unit_of $start] [unit_of $end] [get_full_name $end]]
}
close $units

exec cat $prefix.summary $prefix.units >@ stdout
