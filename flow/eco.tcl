source flow/common.tcl
file mkdir $::env(REPORT_DIR)
set block [ord::get_db_block]
set mode $::env(MODE)

# PARASITICS OF THE ROUTED WIRES
# Extraction rewrites the wires of the database in its own order, and the detailed router then
# refuses some of them (DRT-1010, a non-orthogonal wire, on 88 nets of flow 64c6ed7). So the
# wires are extracted by flow/extract.tcl in a session of its own, and this one extracts only
# after its database is written. Each corner has its own extraction (maximum RC rules at the
# slow corner, minimum at the fast), as at sign-off: the nominal rules read -0.003 ns after the
# round of 1affec4 where sign-off read -0.398 ns.
proc read_parasitics {slow fast} {
  read_spef -corner slow $slow
  read_spef -corner fast $fast
}
read_parasitics $::env(SPEF_SLOW) $::env(SPEF_FAST)

proc report_slack {label} {
  puts [format "eco: %s %s setup %.3f ns hold %.3f ns, %d setup and %d hold endpoints failing" \
    $::mode $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}
report_slack before
report_tns

# ROUTING VIOLATIONS LEFT
# The newest detailed-route report of the stages before this one lists the violations left in
# the database. Their nets are routed again in this round from fresh global routes.
set reports {}
foreach name {drt_violations drt_violations_antenna eco_func_drt eco_func_drt_antenna eco_func_drt_tie} {
  set report $::env(REPORT_DIR)/$name.rpt
  if {![string match eco_${mode}_* $name] && [file exists $report]} {
    lappend reports [list [file mtime $report] $report]
  }
}
set violation_nets [dict create]
if {$reports ne {}} {
  set report [lindex [lsort -integer -index 0 $reports] end 1]
  set stream [open $report]
  set text [read $stream]
  close $stream
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: net $name of $report not found"
    }
    if {![$net isSpecial]} {
      dict set violation_nets $name $net
    }
  }
  puts "eco: $mode [regexp -all {violation type} $text] routing violations in [file tail $report], [dict size $violation_nets] nets"
}

# NOTHING TO MEND
# ECO_ROUNDS = 0 measures only, for a trial whose global route still overflows: there the
# resizer's incremental routing spent over 25 minutes in maze routing without ending a pass.
# The functional round always runs, since it also repairs slew, load and port buffers.
if {$::env(ECO_ROUNDS) == 0 || ($mode ne "func" && [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0
                                 && [dict size $violation_nets] == 0)} {
  puts "eco: $mode no change"
  write_db $::env(OUTPUT_DB)
  exit
}

# REPAIR
# The fill cells come out, and every cell that the repair leaves alone is locked, so that
# legalization moves only the cells that it adds or resizes, and the tie cells (conb_1), which
# need a site of padding on each side (npc.2). The antenna stage's legalization runs without
# that padding, and in flow 64c6ed7 it put a diode beside a tie cell (DPL-0033 at this stage's
# check_placement); such a tie cell moves here, and its nets are routed again as those of a
# changed cell.
remove_fillers
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
  dict set locations [$inst getName] [$inst getLocation]
}
proc unchanged {inst} {
  set name [$inst getName]
  expr {[dict exists $::masters $name] && [dict get $::masters $name] eq [$inst getMaster]
        && [dict get $::locations $name] eq [$inst getLocation]}
}
# Every net is routed globally first, so that incremental routing can follow the changes, and
# the extracted parasitics are read again for the repair. Global-route parasitics of flow
# 64c6ed7 showed no setup failure where extraction showed 87 (-0.517 ns), and 39 hold
# failures where extraction showed none. ECO_GRT_ARGS may add -allow_congestion for a trial
# on a congested database.
source flow/grt_layers.tcl
set grt_args [expr {[info exists ::env(ECO_GRT_ARGS)] ? $::env(ECO_GRT_ARGS) : ""}]
global_route -congestion_iterations 100 {*}$grt_args
read_parasitics $::env(SPEF_SLOW) $::env(SPEF_FAST)
# global_route sets its congestion iterations at each call (50 here); a set_congestion_iterations 3
# that stood before this call up to aca09d9 never took effect.
global_route -start_incremental
if {$mode eq "func"} {
  # Slew and load on the routed wires. The antenna diodes of the global-route stage load long
  # nets (3,910 slew failures at ss in the sign-off run of 1affec4, worst 3.97 ns at a memory
  # address pin). The scan enable and test mode nets are repaired with their case lifted, as
  # in the resize stage.
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  set_case_analysis 0 [get_ports {scan_en test_mode}]

  # Every port gets a buffer beside its pin. The scan ports are joined to their chains after
  # the port buffers of global placement, so some met a flip-flop directly (five in the
  # sign-off run of 1affec4). A hold delay cell counts as a port buffer.
  set buffer_master {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] eq "clk"} {
      continue
    }
    set logic {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] ne "sky130_fd_sc_hd__diode_2" && ![regexp $buffer_master [$master getName]]} {
        lappend logic $iterm
      }
    }
    if {$logic eq {}} {
      continue
    }
    set box [$bterm getBBox]
    set location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_4 -location $location \
        -buffer_name [$bterm getName]_eco_buffer
    } else {
      insert_buffer -net [$net getName] -load_pins [get_ports [$bterm getName]] -buffer_cell sky130_fd_sc_hd__buf_4 \
        -location $location -buffer_name [$bterm getName]_eco_buffer
    }
    puts "eco: $mode port [$bterm getName] buffered"
  }

  # NETS STILL OVER THE SLEW OR LOAD LIMIT
  # repair_design has no estimate here for the wires that it would add (EST-0027). In cinema's
  # round of aca09d9 it left the net of a channel buffer in the south row over both limits
  # (gap_net_south_13110390: 0.567 pF, 2,909 um of wire for loads 330 um east and 230 um south
  # of the buffer, 2.9 ns of slew at its loads at ss), and with it the worst setup path
  # (-0.527 ns, 1.4 ns in that wire). Each signal net with two or more loads still over a limit
  # gets a buffer at the centre of its loads; the round places it and routes the net again from
  # a fresh global route.
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set split_nets [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin_name]} {
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]
          && [llength [$net getBTerms]] == 0} {
        dict set split_nets [$net getName] $net
      }
    }
  }
  set split_count 0
  dict for {name net} $split_nets {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] < 2} {
      continue
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2000.0}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2000.0}]
    insert_buffer -net $name \
      -buffer_cell sky130_fd_sc_hd__buf_4 -location [list $x $y] -buffer_name eco_${mode}_split_$split_count
    incr split_count
    puts "eco: $mode net $name over a limit after repair_design, buffered at its loads ($x $y)"
  }
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]
      && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# The incremental reroute can leave overflow around the changed nets (GRT-0116 in flow
# 64c6ed7), which the detailed route below clears.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORT_DIR)/eco_${mode}_grt.rpt
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# WIRES OF THE CHANGED NETS
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  if {[unchanged $inst]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set nets [dict merge $nets $violation_nets]

# A net on a pin that a route of an earlier stage or attempt found without an access point
# (DRT-1231) is routed again, since the router stops on its old wires.
foreach file [glob -nocomplain $::env(REPORT_DIR)/*_blocked.txt] {
  set stream [open $file]
  foreach entry [split [string trim [read $stream]] "\n"] {
    if {[regexp {^(\S+)/(\S+)$} $entry -> inst_name pin]} {
      set net [[[$block findInst $inst_name] findITerm $pin] getNet]
      dict set nets [$net getName] $net
    }
  }
  close $stream
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $mode $changed cells added, resized or moved, [dict size $nets] nets to route again"

# ROUTE AND FILL AGAIN
# A stop on a pin without an access point names the pin for the next attempt (see flow.mk).
proc route {report} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORT_DIR)/$report -droute_end_iter $::env(DRT_END_ITER) -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {$failed} {
    set entries [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    set stream [open $::env(REPORT_DIR)/eco_$::mode\_blocked.txt a]
    foreach {match entry} $entries {
      puts $stream $entry
      puts "eco: blocked $entry"
    }
    close $stream
    error $message
  }
}
route eco_${mode}_drt.rpt
check_antennas
if {[ant::antenna_violation_count] > 0} {
  # As in the antenna stage, routed cells are locked while the diodes are legalized (moved cells
  # lost the access to their pins there, DRT-1231), except the tie cells, whose padding is set;
  # a tie cell that moves has its wires routed again.
  set before [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set before [$inst getName] [$inst getLocation]
      if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dict for {name location} $before {
    set inst [$block findInst $name]
    if {[$inst getLocation] ne $location} {
      puts "eco: $mode [$inst getName] moved by the antenna repair, its wires routed again"
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  route eco_${mode}_drt_antenna.rpt
  check_antennas
}

# TIE CELLS
# A tie cell needs a free site on each side (npc.2). In cinema's round of aca09d9 the closing
# placement check failed on one (DPL-0033, padding, _66726__10168 in the south street) after
# the round's moves and diodes. Tie cells are legalized once more with every other cell
# locked; one that moves has its nets routed again.
set tie_before [dict create]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      dict set tie_before [$inst getName] [$inst getLocation]
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set tie_nets 0
dict for {name location} $tie_before {
  set inst [$block findInst $name]
  if {[$inst getLocation] ne $location} {
    puts "eco: $mode tie cell $name moved for its padding, its wires routed again"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr tie_nets
      }
    }
  }
}
if {$tie_nets > 0} {
  route eco_${mode}_drt_tie.rpt
}
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# SLACK AFTER THE ROUND
write_db $::env(OUTPUT_DB)
source flow/cut_resistance.tcl
foreach corner {slow fast} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES_[string toupper $corner])
  set after($corner) [file rootname $::env(SPEF_[string toupper $corner])]_after.spef
  write_spef $after($corner)
}
read_parasitics $after(slow) $after(fast)
report_slack after
report_check_types -max_slew -max_capacitance
