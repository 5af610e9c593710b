source flow/common.tcl

# SHIFT HOLD REPAIR
# The functional SDC holds scan_en at 0, so the shift paths from each Q to the next SI get
# their hold repair here, against the shift constraints at both corners.
set_legal_padding
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_connect
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -min
report_worst_slack -max

write_db $::env(OUTPUT_DB)
