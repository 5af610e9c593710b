source flow/common.tcl

# TIMING REPAIR AFTER THE TREE
# The SDC was read again with the tree built, so port budgets count from the mean arrival and
# clocks are propagated. Setup is repaired at the slow corner and hold at both.
set_legal_padding
estimate_parasitics -placement
# Scan enable and test mode are constant under the mode's case analysis, which would hide their
# nets from repair, so they are repaired with the case lifted.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_connect
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(OUTPUT_DB)
