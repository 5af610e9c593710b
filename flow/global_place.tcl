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

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

global_connect
write_db $::env(OUTPUT_DB)
