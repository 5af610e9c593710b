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

# PLT LOGIC IN THE SOUTH STREET
# In archive the PLT coder and writer feed the AXI4 master, and placed in the band their write
# address and data (about 110 nets) crossed the south row beside the AXI4 master's own nets.
# A region in the south street, east of the spill memory, holds them beside the master, so that
# only the packet lengths cross. Cinema has no such cells.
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
  set street_top [expr {[lindex $south 0 2] - $halo}]
  set region [odb::dbRegion_create $block plt_street]
  odb::dbBox_create $region [lindex $south 0 1] [$core yMin] [$core xMax] $street_top
  set group [odb::dbGroup_create $region plt_street]
  foreach name $plt_cells {
    $group addInst [$block findInst $name]
  }
  puts "place: [llength $plt_cells] PLT cells held in the south street east of the spill memory"
}

# GLOBAL PLACEMENT
# Timing-driven, against the functional constraints with ideal clocks.
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

global_connect
write_db $::env(OUTPUT_DB)
