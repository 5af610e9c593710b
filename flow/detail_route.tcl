source flow/common.tcl
file mkdir $::env(REPORT_DIR)

# DETAILED ROUTE
# The layers are the ones that flow/common.tcl sets for signals and clocks.
read_guides $::env(GUIDE_FILE)
set_thread_count $::env(THREADS)
detailed_route -output_drc $::env(REPORT_DIR)/drt_violations.rpt \
  -droute_end_iter $::env(DRT_END_ITER) -verbose 1
check_antennas

write_db $::env(OUTPUT_DB)
