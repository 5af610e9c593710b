source flow/common.tcl
file mkdir $::env(REPORT_DIR)

# ANTENNAS AFTER ROUTING
# The detailed route is saved on its own, since it takes hours, and the antenna round runs in a
# session of its own. Global routes are made again first, as in the ECO stage, so that the
# diodes' nets are routed globally before the detailed router takes them. A diode added here is
# routed in the same way. DRT_ANTENNA_ROUNDS = 0 leaves the violations to sign-off, for a trial
# run that is short of time.
source flow/grt_layers.tcl
set_thread_count $::env(THREADS)
check_antennas
if {$::env(DRT_ANTENNA_ROUNDS) > 0 && [ant::antenna_violation_count] > 0} {
  global_route -congestion_iterations 100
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
