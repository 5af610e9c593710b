source flow/common.tcl

# LEGALIZATION
# A tie cell beside some cells breaks the poly spacing rule npc.2, so it keeps one site free
# on both sides.
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The archive PLT cells are moved into the south street after global placement, where a few of
# them find no free site within the default reach of 230 um (9 cells failed), so the reach is
# widened. Cells that legalize near their place are not moved further.
detailed_placement -max_displacement {500 300}
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $::env(OUTPUT_DB)
