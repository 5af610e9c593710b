source flow/common.tcl

# LEGALIZATION
# A tie cell beside some cells breaks the poly spacing rule npc.2, so it keeps one site free
# on both sides.
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $::env(OUTPUT_DB)
