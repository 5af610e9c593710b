source flow/common.tcl
file mkdir $::env(REPORT_DIR)

# TRIAL GLOBAL ROUTE
# A look at routability from the placed database, with the same layer adjustments as the
# flow's global route. Nothing is written back.
source flow/grt_layers.tcl
global_route -allow_congestion -verbose -congestion_iterations $::env(CONGESTION_ITERATIONS) \
  -congestion_report_file $::env(REPORT_DIR)/$::env(STAGE)_congestion.rpt
