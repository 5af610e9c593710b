source flow/common.tcl

# GLOBAL PLACEMENT
# Timing-driven, against the functional constraints with ideal clocks.
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $::env(OUTPUT_DB)
