source flow/common.tcl
file mkdir $::env(REPORT_DIR)

# TRIAL GLOBAL ROUTE
# A look at routability from the placed database, with the same layer adjustments as the
# flow's global route. Nothing is written back.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -allow_congestion -verbose -congestion_iterations $::env(CONGESTION_ITERATIONS) \
  -congestion_report_file $::env(REPORT_DIR)/$::env(STAGE)_congestion.rpt
