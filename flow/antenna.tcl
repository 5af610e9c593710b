source flow/common.tcl
file mkdir $::env(REPORT_DIR)

# ANTENNAS AFTER ROUTING
# The detailed route is saved on its own, since it takes hours, and the antenna round runs in a
# session of its own. Global routes are made again first, as in the ECO stage, so that the
# diodes' nets are routed globally before the detailed router takes them. A diode added here is
# routed in the same way. DRT_ANTENNA_ROUNDS = 0 leaves the violations to sign-off, for a trial
# run that is short of time.
# ANTENNA_GRT_ARGS may add -allow_congestion for a trial on a congested database.
source flow/grt_layers.tcl
set_thread_count $::env(THREADS)
set grt_args [expr {[info exists ::env(ANTENNA_GRT_ARGS)] ? $::env(ANTENNA_GRT_ARGS) : ""}]
check_antennas
if {$::env(DRT_ANTENNA_ROUNDS) > 0 && [ant::antenna_violation_count] > 0} {
  # A database routed before the stages were split carries its fillers, which leave the diodes
  # no site (1,683 not placed in a trial on the first run's route).
  remove_fillers
  global_route -congestion_iterations 100 {*}$grt_args

  # Every placed cell is locked, so that the diodes take free sites and no routed cell moves:
  # moved cells lost the access to their pins in a trial (DRT-1231). The diodes' nets are
  # routed again.
  set block [ord::get_db_block]
  set locked {}
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $names [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "antenna: [dict size $nets] nets with new diodes routed again"

  # The router can stop in its first pass with DRT-1231 on a pin of a net that was not touched
  # (a reset pin beside no new diode, twice), and a second route in the same session then
  # keeps the stopped pass's violations. So the pin is written to a file and the stage ends;
  # make runs it again, and that attempt removes the wires of every net in the file first.
  set blocked_file $::env(REPORT_DIR)/antenna_blocked.txt
  set blocked {}
  if {[file exists $blocked_file]} {
    set stream [open $blocked_file]
    set blocked [split [string trim [read $stream]] "\n"]
    close $stream
  }
  foreach entry $blocked {
    regexp {^(\S+)/(\S+)$} $entry -> inst_name pin
    set net [[[$block findInst $inst_name] findITerm $pin] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "antenna: net [$net getName] of $entry routed again"
  }

  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORT_DIR)/drt_violations_antenna.rpt \
      -droute_end_iter $::env(DRT_END_ITER) -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {$failed} {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> entry]
        && [lsearch -exact $blocked $entry] < 0} {
      set stream [open $blocked_file a]
      puts $stream $entry
      close $stream
      puts "antenna: blocked $entry"
    }
    error $message
  }
  check_antennas
}

# FILL CELLS
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $::env(OUTPUT_DB)
