source flow/common.tcl

# SUPPLIES OF NEW CELLS
global_connect

# PORT BUFFERS
# Every switching port gets its own buffer beside the pin. The test pins are held by case
# analysis, which buffer_ports skips, so they get theirs by insert_buffer.
estimate_parasitics -placement
buffer_ports
foreach port {scan_en test_mode} {
  set net [get_nets -of_objects [get_ports $port]]
  insert_buffer -net [get_full_name $net] -buffer_cell sky130_fd_sc_hd__buf_4 \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# ELECTRICAL REPAIR
repair_design
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_slack -max
report_tns

write_db $::env(OUTPUT_DB)
