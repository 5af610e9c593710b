source flow/common.tcl
file mkdir $::env(REPORT_DIR)

# DETAILED ROUTE
# The layers are the ones that flow/common.tcl sets for signals and clocks.
read_guides $::env(GUIDE_FILE)
set_thread_count $::env(THREADS)
detailed_route -output_drc $::env(REPORT_DIR)/drt_violations.rpt \
  -droute_end_iter $::env(DRT_END_ITER) -verbose 1

# ANTENNAS AFTER ROUTING
# A diode added here is routed again in the same way. On detailed routes the repair takes one
# iteration (GRT-0121). DRT_ANTENNA_ROUNDS = 0 leaves the
# violations to sign-off, for a trial run that is short of time.
check_antennas
if {$::env(DRT_ANTENNA_ROUNDS) > 0 && [ant::antenna_violation_count] > 0} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
  detailed_route -output_drc $::env(REPORT_DIR)/drt_violations_antenna.rpt \
    -droute_end_iter $::env(DRT_END_ITER) -verbose 1
  check_antennas
}

# FILL CELLS
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $::env(OUTPUT_DB)
