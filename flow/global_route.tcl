source flow/common.tcl
file mkdir $::env(REPORT_DIR)

# GLOBAL ROUTE
source flow/grt_layers.tcl

# Clock nets stay on met3 and met4, as flow/common.tcl sets and the tree's estimates assume.
# Every clock net lies on one side of a macro row, or crosses it in a gap.
# GRT_ALLOW_CONGESTION = 1 lets a run with overflow go on to detailed routing, for a trial
# whose overflow is written down. The default stops on overflow.
set allow [expr {$::env(GRT_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
# The router writes no report when nothing overflows, so an old one is removed first.
file delete -force $::env(REPORT_DIR)/grt_congestion.rpt $::env(REPORT_DIR)/grt_incremental.rpt \
  $::env(REPORT_DIR)/grt_first.rpt
global_route -congestion_iterations 100 -verbose {*}$allow \
  -congestion_report_file $::env(REPORT_DIR)/grt_congestion.rpt

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR WITH ROUTED PARASITICS
# Every repair move reroutes its nets incrementally. global_route sets the congestion
# iterations (default 50) and the congestion allowance anew at each call, so both are given
# on the calls. Flows up to f3cd08a set 3 iterations here with set_congestion_iterations;
# the next call's default overrode it, so the reroutes always had 50 (without that line,
# cinema's database of 41e4b78 came out bit for bit the same). The reroutes inside the repair
# allow overflow: without it, one reroute that still overflowed stopped the stage (GRT-0232,
# archive's placement-screen trial f of f10619f). Overflow that the closing reroute leaves
# goes to a global route of all nets, which fails on overflow like the first one.
# GRT_REPAIR = 0 skips this repair.
if {$::env(GRT_REPAIR)} {
  set_legal_padding
  # The router writes every later report to the file named at its first call, and only when
  # something overflows. A report of the first route (left only with GRT_ALLOW_CONGESTION) is
  # kept as grt_first.rpt, so that a report after the repair tells of the repair's reroutes.
  if {[file exists $::env(REPORT_DIR)/grt_congestion.rpt]} {
    file rename -force $::env(REPORT_DIR)/grt_congestion.rpt $::env(REPORT_DIR)/grt_first.rpt
  }
  global_route -start_incremental -congestion_iterations 50 -allow_congestion
  # Slew and load with a margin, because extraction at ss and the antenna diodes placed after
  # detailed routing add to both; repaired only after routing, they moved too many cells.
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  detailed_placement
  # The closing reroute allows overflow, and any overflow that it leaves goes to a global route
  # of all nets, which fails on overflow like the first one. In archive at aca09d9 (margin 15)
  # the closing reroute left 4 gcell edges over by one track at the west mouth of the channel
  # under the state memory; without the allowance its maze router ran 50 minutes without
  # ending. The report file is named again on the last call, since the router had lost the
  # name by then (ODB-0269 with an unreadable file name).
  global_route -end_incremental -congestion_iterations 50 -allow_congestion
  # With GRT_ALLOW_CONGESTION the overflow of the closing reroute stands, and no global route of
  # all nets follows. In archive's stage of f10619f (flow d8850d7) that route left 51 gcells over
  # where the closing reroute had left 31, and the estimate of the reports below then stopped
  # with EST-0005 (no global route), after its antenna jumpers.
  if {[file exists $::env(REPORT_DIR)/grt_congestion.rpt]} {
    file rename -force $::env(REPORT_DIR)/grt_congestion.rpt $::env(REPORT_DIR)/grt_incremental.rpt
    if {$::env(GRT_ALLOW_CONGESTION)} {
      puts "grt: overflow left after the repair's reroutes (reports/grt_incremental.rpt), allowed"
    } else {
      puts "grt: overflow left after the repair's reroutes (reports/grt_incremental.rpt),\
        global route of all nets again"
      global_route -congestion_iterations 100 -verbose {*}$allow \
        -congestion_report_file $::env(REPORT_DIR)/grt_congestion.rpt
    }
  }
}

# ANTENNAS
# The memory LEF copies carry a gate area on every input, so nets into them are judged too.
# Only jumpers are placed here. Diodes at this point (3,705 in cinema's flow 64c6ed7, about
# 3,700 in archive) loaded long nets past the slew limit (3,910 pins at sign-off of 1affec4),
# and in archive their incremental reroutes ended in GRT-0232. The nets still over the ratio
# get their diodes on the routed wires in the antenna stage. GRT_ANTENNA_ITERATIONS = 0 leaves
# them all to that stage.
if {$::env(GRT_ANTENNA_ITERATIONS) > 0} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations $::env(GRT_ANTENNA_ITERATIONS) -ratio_margin 30 -jumper_only
}
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
check_antennas
report_check_types -max_slew -max_capacitance

write_guides $::env(GUIDE_FILE)
write_db $::env(OUTPUT_DB)
