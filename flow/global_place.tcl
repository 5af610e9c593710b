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

# PLACEMENT SCREENS
# A screen is a partial placement blockage that holds the placer's density in a region below
# the placement density, during global placement only: it is taken out again before the
# database is written, so that legalization and every later stage see none. PLACE_SCREENS
# lists one "x1 y1 x2 y2 density" group per screen, in microns and percent; empty, it places
# no screen. The floorplan's own blockages (the macro halos) stay.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set screens {}
set screen_list [expr {[info exists ::env(PLACE_SCREENS)] ? $::env(PLACE_SCREENS) : ""}]
if {[llength $screen_list] % 5 != 0} {
  error "PLACE_SCREENS needs groups of x1 y1 x2 y2 density, got: $screen_list"
}
foreach {x1 y1 x2 y2 density} $screen_list {
  set screen [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $screen setMaxDensity $density
  lappend screens $screen
  puts "screen: $x1 $y1 $x2 $y2 at most $density% during global placement"
}

# GLOBAL PLACEMENT
# Timing-driven, against the functional constraints with ideal clocks. The placer takes no
# padding from set_placement_padding: flows up to this one set a site on each side here, and
# its movable area (GPL-0036, 502,994 um2 in cinema at efee026) was the cells' own. Padding is
# set at legalization (flow/common.tcl, set_legal_padding).
global_placement -timing_driven -density $::env(PLACE_DENSITY)

foreach screen $screens {
  odb::dbBlockage_destroy $screen
}

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

global_connect
write_db $::env(OUTPUT_DB)
