source flow/common.tcl

# PORT BUFFERS
# Every switching port gets its own buffer, placed beside its pin by the placer. The test pins
# are held by case analysis, which buffer_ports skips, so they get theirs by insert_buffer.
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
foreach port {scan_en test_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_4 \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# GLOBAL PLACEMENT
# Timing-driven, against the functional constraints with ideal clocks.
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# PLT LOGIC IN THE SOUTH STREET
# In archive the PLT coder and writer feed the AXI4 master, and placed in the band their write
# address and data (about 110 nets) crossed the south row beside the AXI4 master's own nets.
# They are moved into the south street, spread along it in their order along x, so that only
# the packet lengths cross, and legalization settles them there. East of the spill memory
# alone, the street with the AXI4 master was too full to legalize (175 cells failed). A placement
# region did the same before global placement, but timing-driven placement then stopped on
# RSZ-2008. Cinema has no such cells.
set block [ord::get_db_block]
set plt_cells [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_packet_builder.g_plt.*]
if {[llength $plt_cells] > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set south [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getBBox] yMax] > $middle} continue
    list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]
  }]]
  set halo [expr {int($::env(MACRO_HALO) * $dbu)}]
  set x0 [expr {[$core xMin] + 10 * $dbu}]
  set x1 [expr {[$core xMax] - 10 * $dbu}]
  set y0 [expr {[$core yMin] + 2 * $dbu}]
  set y1 [expr {[lindex $south 0 2] - $halo - 4 * $dbu}]
  set order [lsort -integer -index 1 [lmap name $plt_cells {
    list $name [lindex [[$block findInst $name] getLocation] 0]
  }]]
  set count [llength $order]
  set rows [expr {max(1, ($y1 - $y0) / (3 * $dbu))}]
  set index 0
  foreach entry $order {
    set x [expr {$x0 + ($x1 - $x0) * $index / $count}]
    set y [expr {$y0 + (($y1 - $y0) * ($index % $rows)) / $rows}]
    [$block findInst [lindex $entry 0]] setLocation $x $y
    incr index
  }
  puts "place: $count PLT cells moved into the south street"
}

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

global_connect
write_db $::env(OUTPUT_DB)
