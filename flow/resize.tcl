source flow/common.tcl

# SUPPLIES OF NEW CELLS
global_connect

# ELECTRICAL REPAIR
estimate_parasitics -placement
# Scan enable and test mode are constant under the mode's case analysis, which would hide their
# nets from repair, so they are repaired with the case lifted.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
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
