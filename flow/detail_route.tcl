source flow/common.tcl
file mkdir $::env(REPORT_DIR)

# DETAILED ROUTE
# The layers are the ones that flow/common.tcl sets for signals and clocks.
read_guides $::env(GUIDE_FILE)
set_thread_count $::env(THREADS)
# The database can hold the wires of an earlier part of the route (make stage route_first),
# which the router keeps, working on their violations.
detailed_route -output_drc $::env(REPORT_DIR)/$::env(DRT_REPORT) \
  -droute_end_iter $::env(DRT_END_ITER) -verbose 1
check_antennas

write_db $::env(OUTPUT_DB)
