source flow/common.tcl

# LEGALIZATION
# A tie cell beside some cells breaks the poly spacing rule npc.2, so it keeps one site free
# on both sides.
set_legal_padding
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $::env(OUTPUT_DB)
