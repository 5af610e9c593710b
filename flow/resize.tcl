source flow/common.tcl

# SUPPLIES OF NEW CELLS
global_connect

# ELECTRICAL REPAIR
estimate_parasitics -placement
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
