source flow/common.tcl
file mkdir $::env(REPORT_DIR)

# DETAILED ROUTE
# The layers are the ones that flow/common.tcl sets for signals and clocks. The violations are
# also written every eighth iteration: the last few that the router keeps for dozens of
# iterations (4 met1 shorts from the 21st to the 31st in flow 2570757) are otherwise named only
# when the stage ends, hours later.
read_guides $::env(GUIDE_FILE)
set_thread_count $::env(THREADS)
detailed_route -output_drc $::env(REPORT_DIR)/drt_violations.rpt -drc_report_iter_step 8 \
  -droute_end_iter $::env(DRT_END_ITER) -verbose 1
check_antennas

write_db $::env(OUTPUT_DB)
