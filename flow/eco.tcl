source flow/common.tcl
file mkdir $::env(REPORT_DIR)
set block [ord::get_db_block]
set mode $::env(MODE)
set stage $::env(ECO_STAGE)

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
    $::stage $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}
report_slack before
report_tns

# ROUTING VIOLATIONS LEFT
# The newest detailed-route report of the stages before this one lists the violations left in
# the database. Their nets are routed again in this round from fresh global routes.
# Only the reports of the stages before this one count, since a folder can hold those of a later
# stage from an earlier run.
set reports {}
set earlier [lrange {route eco_size eco_func eco_late eco_shift} 0 [expr {[lsearch {route eco_size eco_func eco_late eco_shift} $stage] - 1}]]
foreach prefix $earlier {
  set pattern [expr {$prefix eq "route" ? "drt_violations*.rpt" : "${prefix}_drt*.rpt"}]
  foreach report [glob -nocomplain $::env(REPORT_DIR)/$pattern] {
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
  puts "eco: $stage [regexp -all {violation type} $text] routing violations in [file tail $report], [dict size $violation_nets] nets"
}

# LOAD GROUPS
# A load is {x y pin}. Groups are halved across their longer side until each spans at most
# the limit (width plus height, um).
proc group_box {loads} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}
proc load_groups {loads limit} {
  lassign [group_box $loads] x1 y1 x2 y2
  if {[llength $loads] < 2 || ($x2 - $x1) + ($y2 - $y1) <= $limit} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {($x2 - $x1) >= ($y2 - $y1) ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] [load_groups [lrange $sorted $half end] $limit]
}

# Single-linkage clusters: a load within the distance (x plus y, um) of a cluster's member joins
# it, and clusters that it joins are merged.
proc load_clusters {loads distance} {
  set clusters {}
  foreach load $loads {
    lassign $load x y
    set joined [list $load]
    set rest {}
    foreach cluster $clusters {
      set near 0
      foreach member $cluster {
        if {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y) <= $distance} {
          set near 1
          break
        }
      }
      if {$near} {
        set joined [concat $joined $cluster]
      } else {
        lappend rest $cluster
      }
    }
    set clusters [concat $rest [list $joined]]
  }
  return $clusters
}

# NOTHING TO MEND
# ECO_ROUNDS = 0 measures only, for a trial whose global route still overflows: there the
# resizer's incremental routing spent over 25 minutes in maze routing without ending a pass.
# The first functional round always runs, since it also repairs slew, load and port buffers.
# The late functional round, after the first one's own route, runs only on a failure.
proc electrical_violators {check} {
  sta::redirect_string_begin
  report_check_types $check -violators
  set pins {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin_name]} {
      lappend pins $pin_name
    }
  }
  return $pins
}
set electrical [concat [electrical_violators -max_slew] [electrical_violators -max_capacitance]]
# The sizing round (eco_size) runs only on a setup failure, and leaves slew, load, hold and
# routing violations to the rounds after it.
set size_only [expr {$stage eq "eco_size"}]
if {$::env(ECO_ROUNDS) == 0 || ($size_only && [sta::worst_slack_cmd max] >= 0)
    || (!$size_only && $stage ne "eco_func" && [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0
        && [dict size $violation_nets] == 0 && ($mode ne "func" || $electrical eq {}))} {
  puts "eco: $stage no change"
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
# A net that a repair changes loses its extracted wire, and the resizer then times it from its
# parasitics source. Without one (EST-0027) that is a wire load model without wire, which
# timed cinema's eco_late round of 7db05d9 at +0.130 ns where its route gave -0.420 ns. The
# source is the placement estimate, with the slow corner's signal capacitance raised to the
# extraction's: on that round's database the slow extraction (maximum RC rules) read 1.57 times
# the estimated wire capacitance of met2 over 489 nets of 2 to 12 pins, at every net size
# (runs/precinct-contexts.rst). The extracted wires are read over the estimate. The global
# routing source stopped repair_design with RSZ-0074 on this database (routes that miss pins).
set_wire_rc -signal -corner slow -resistance 8.929e-04 -capacitance [expr {1.36233e-04 * 1.57}]
estimate_parasitics -placement
read_parasitics $::env(SPEF_SLOW) $::env(SPEF_FAST)
# global_route sets its congestion iterations at each call (50 here); a set_congestion_iterations 3
# that stood before this call up to aca09d9 never took effect.
global_route -start_incremental
if {$size_only} {
  # SETUP BY SIZING, ON THE EXTRACTED WIRES (stage eco_size)
  # The repairs of eco_func give the nets that they make or split no parasitics (EST-0027), so
  # its repair_timing, which runs after them, times those nets without wire. In cinema's
  # eco_late round of 7db05d9 it began at -0.047 ns where extraction had read -0.316 ns at the
  # same endpoint (u_header_coder.record_new[23]_reg/D), and the round's route ended at
  # -0.349 ns. Sizing and pin swaps keep every net and its extracted wire, so a round of their
  # own comes first, while the whole view is extracted: on that round's database, buf_4 to
  # buf_6 and nor2_2 to nor2_4 on the path and one pin swap took the worst slack of its repair
  # view from -0.349 to +0.118 ns (scratch session). In the same session as eco_func's repairs
  # it left repair_design to build buffer trees from global routes that the resized cells' nets
  # had lost (RSZ-0074 in cinema and archive on 7db05d9).
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal \
    -sequence "sizeup,swap"
  report_slack "after sizing"
} elseif {$mode eq "func"} {
  puts "eco: $stage [llength $electrical] pins over the slew or load limit"
  # LATE CLOCK FEEDERS
  # The skew target (0.6 ns at ss over the register and memory clock pins of clk) is judged on
  # the routed wires, and the tree is balanced on placement estimates. At cinema's global route
  # of f10619f (flow d8850d7) the clock spread over 3.609 to 4.233 ns, and 168 of the 175 clock
  # gates and clones whose registers arrived after 3.98 ns hung below one feeder,
  # clk_feeder_band_5, whose two section buffers 900 um away loaded it with 0.39 pF of wire
  # (0.62 ns of slew at its output, 0.69 ns at a section input, against 0.42 and 0.45 ns on
  # feeder 3 beside it). A feeder (a clkbuf_16 driven from the trunk, clk_feeder_*) whose latest
  # sink arrives more than clock_skew_target after the earliest sink of its clock, and that has
  # two or more loads, gets a clone beside it for each load but the first, on the same input
  # net, so that every branch keeps its number of levels and each driver carries one load's
  # wire. The split nets are routed again.
  set clock_skew_target 0.50
  # split_by_clones gives each group of a clock driver's load pins but the first a clone of the
  # driver beside it, on the driver's input net, with a net of its own; the clones are
  # dont_touch like the tree. It returns the number of clones.
  set ::clone_count 0
  proc split_by_clones {driver groups} {
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input $iterm
      }
    }
    if {$input eq "NULL" || [llength $groups] < 2} {
      return 0
    }
    set output [$driver findITerm X]
    set location [$driver getLocation]
    set clones {}
    foreach group [lrange $groups 1 end] {
      set name [$driver getName]_${::stage}_clone_$::clone_count
      set clone [odb::dbInst_create $::block [$driver getMaster] $name]
      if {$clone eq "NULL"} {
        error "eco: $::stage clone $name of [$driver getName] not created"
      }
      $clone setLocation [lindex $location 0] [lindex $location 1]
      $clone setPlacementStatus PLACED
      set clone_net [odb::dbNet_create $::block ${name}_net]
      $clone_net setSigType CLOCK
      [$clone findITerm [[$input getMTerm] getName]] connect [$input getNet]
      [$clone findITerm [[$output getMTerm] getName]] connect $clone_net
      foreach iterm $group {
        # The tree's cells are dont_touch, which stops a disconnect (ODB-0370).
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch false
        $iterm disconnect
        $iterm connect $clone_net
        $inst setDoNotTouch $held
      }
      lappend clones $clone
      incr ::clone_count
    }
    global_connect
    foreach clone $clones {
      $clone setDoNotTouch true
    }
    return [llength $clones]
  }
  proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        return [$net_iterm getInst]
      }
    }
    return NULL
  }
  proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        return $iterm
      }
    }
    return NULL
  }
  set feeder_of [dict create]
  set feeder_late [dict create]
  set earliest [dict create]
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set clock [lindex $clocks 0]
    set clock_name [get_full_name $clock]
    # As in flow/clock_report.tcl, a pin behind an odd number of inverters sees the rising
    # edge as a fall.
    set rise_edge [sta::time_sta_ui [$clock time rise]]
    set fall_edge [sta::time_sta_ui [$clock time fall]]
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    set arrival [expr {abs(($fall - $fall_edge) - ($rise - $rise_edge)) <= abs(($rise - $fall_edge) - ($fall - $rise_edge))
      ? $rise - $rise_edge : $fall - $rise_edge}]
    if {![dict exists $earliest $clock_name] || $arrival < [dict get $earliest $clock_name]} {
      dict set earliest $clock_name $arrival
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set feeder NULL
    for {set level 0} {$level < 12 && $iterm ne "NULL"} {incr level} {
      set driver [clock_driver $iterm]
      if {$driver eq "NULL"} {
        break
      }
      if {[string match clk_feeder_* [$driver getName]]} {
        set feeder $driver
        break
      }
      set iterm [clock_input $driver]
    }
    if {$feeder ne "NULL"} {
      set name [$feeder getName]
      dict set feeder_of $name $feeder
      if {![dict exists $feeder_late $name] || $arrival > [lindex [dict get $feeder_late $name] 0]} {
        dict set feeder_late $name [list $arrival $clock_name]
      }
    }
  }
  dict for {name late} $feeder_late {
    lassign $late arrival clock_name
    set spread [expr {$arrival - [dict get $earliest $clock_name]}]
    if {$spread <= $clock_skew_target} {
      continue
    }
    set feeder [dict get $feeder_of $name]
    set net [[$feeder findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
        lappend loads $iterm
      }
    }
    set clones [split_by_clones $feeder [lmap iterm $loads {list $iterm}]]
    if {$clones > 0} {
      # The feeder's own net keeps its wire to the loads that moved, so it is routed again too.
      dict set violation_nets [$net getName] $net
    }
    puts [format "eco: %s feeder %s, latest sink %.3f ns after the earliest, %d loads, %d clones" \
      $stage $name $spread [llength $loads] $clones]
  }

  # Slew and load on the routed wires. The antenna diodes of the global-route stage load long
  # nets (3,910 slew failures at ss in the sign-off run of 1affec4, worst 3.97 ns at a memory
  # address pin). The scan enable and test mode nets are repaired with their case lifted, as
  # in the resize stage.
  # The repair has no route for the nets that it makes (EST-0027), and a small buffer meets its
  # estimate and misses on its route: in cinema's eco_late rounds of 04852be and 30ee12b it put
  # a clkbuf_1 beside a street register to drive a channel buffer 680 um away in the east gap
  # (0.15 pF, 2.79 ns of slew at ss), and another above the readback memory for a pin on its
  # south edge (0.14 pF, 3.54 ns). The round's repairs use buffers from buf_4 up (the same
  # repair gave a buf_6 there in a scratch session on the eco_func database of 30ee12b).
  set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  set_case_analysis 0 [get_ports {scan_en test_mode}]

  # Every port gets a buffer beside its pin. The scan ports are joined to their chains after
  # the port buffers of global placement, so some met a flip-flop directly (five in the
  # sign-off run of 1affec4). A buffer or hold delay cell counts as a port buffer, unless it
  # stands more than 600 um from the pin: in cinema's round of 375e3c6 scan_out[0] was driven
  # by a repeater of the global-route repair 1,080 um away, over 2,334 um of wire, at 0.80 ns
  # of slew at tt, and five other scan outputs stood 929 to 1,521 um from theirs (the other
  # port buffers at most 420 um). An output port that far from its driver also gets a
  # repeater every 600 um along the line between them.
  # A port whose net is still over the slew or load limit after repair_design is buffered
  # whatever drives it: in cinema's functional round of f10619f the output port axi_araddr[26]
  # was driven by a buffer within 600 um and left at 3.278 ns of slew at ss (sign-off run of
  # a3463c7), since repair_design did not mend it and the split of nets over the limit below
  # leaves port nets alone. Such an output gets a buffer beside its pin and at least one
  # repeater on the line from its driver.
  set over_ports [dict create]
  foreach pin_name [concat [electrical_violators -max_slew] [electrical_violators -max_capacitance]] {
    set port [get_ports -quiet $pin_name]
    if {$port ne ""} {
      dict set over_ports [get_full_name $port] 1
      continue
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      foreach port_bterm [[$iterm getNet] getBTerms] {
        dict set over_ports [$port_bterm getName] 1
      }
    }
  }
  puts "eco: $stage [dict size $over_ports] ports on nets over the slew or load limit after repair_design"
  set buffer_master {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)}
  set port_reach 600.0
  set repeater_spacing 600.0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] eq "clk"} {
      continue
    }
    set box [$bterm getBBox]
    set pin_x [expr {[$box xCenter] / 1000.0}]
    set pin_y [expr {[$box yCenter] / 1000.0}]
    set logic {}
    set reach 0.0
    set driver {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] eq "sky130_fd_sc_hd__diode_2"} {
        continue
      }
      if {![regexp $buffer_master [$master getName]]} {
        lappend logic $iterm
      }
      set inst_box [$inst getBBox]
      set inst_x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2000.0}]
      set inst_y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2000.0}]
      set reach [expr {max($reach, abs($inst_x - $pin_x) + abs($inst_y - $pin_y))}]
      if {[$iterm isOutputSignal]} {
        set driver [list $inst_x $inst_y]
      }
    }
    set over [dict exists $over_ports [$bterm getName]]
    if {$logic eq {} && $reach <= $port_reach && !$over} {
      continue
    }
    # The new cells and nets are named after the port without its brackets: a name with
    # brackets inside it comes back from write_spef escaped, and read_spef then finds no net.
    set port_base [string map {[ _ ] _} [$bterm getName]]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_4 -location [list $pin_x $pin_y] \
        -buffer_name ${port_base}_eco_buffer
      puts "eco: $stage port [$bterm getName] buffered"
      continue
    }
    set count 1
    if {$driver ne {}} {
      lassign $driver driver_x driver_y
      set count [expr {max($over ? 2 : 1, int(ceil($reach / $repeater_spacing)))}]
    }
    set target {}
    for {set step $count} {$step >= 1} {incr step -1} {
      if {$step == $count} {
        set location [list $pin_x $pin_y]
        set base ${port_base}_eco_buffer
      } else {
        set fraction [expr {double($step) / $count}]
        set location [list [expr {$driver_x + ($pin_x - $driver_x) * $fraction}] \
          [expr {$driver_y + ($pin_y - $driver_y) * $fraction}]]
        set base ${port_base}_eco_repeater
      }
      if {$target eq {}} {
        set load [get_ports [$bterm getName]]
        set load_net [$bterm getNet]
      } else {
        set load [sta::find_pin [[$target getInst] getName]/A]
        set load_net [$target getNet]
      }
      insert_buffer -net [$load_net getName] -load_pins $load -buffer_cell sky130_fd_sc_hd__buf_4 \
        -location $location -buffer_name $base
      set load_net [expr {$target eq {} ? [$bterm getNet] : [$target getNet]}]
      foreach iterm [$load_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set target [[$iterm getInst] findITerm A]
        }
      }
    }
    puts "eco: $stage port [$bterm getName] buffered, $count buffers, [format %.0f $reach] um from its driver"
  }

  # LONG CLOCK ROOT NETS
  # repair_design leaves the tree's nets alone. In cinema's routed database of bf6f10a the clock
  # root net (the root beside the pin in the southeast corner, eleven clkbuf_16 feeders at the
  # street mouths of both south gaps, 1,502 um half perimeter) was routed round through the
  # band, up the east edge, above the readback memory and down the east gap (2,610 um of wire,
  # 0.60 pF), and after the first ECO round every feeder saw 1.8 ns of slew at ss against the
  # limit of 0.75 ns. A root net (driven by a buffer whose input is a clock port, so that it
  # carries every branch of its clock) with a pin over the slew limit and a load farther than
  # clock_reach from its driver has its loads clustered (loads within 200 um of each other
  # share a cluster), and every cluster gets the same number of clkbuf_16 buffers, one for each
  # clock_reach of the farthest cluster's distance: the last at the cluster's centre and the
  # others evenly along the straight line from the driver (for the root of clk, along the south
  # street), so that every branch of the clock keeps the same number of levels. The tree's
  # cells are dont_touch, which insert_buffer refuses, so their flag is lifted for the insertion,
  # and the new buffers get it too. The tree's lower nets are left alone, since a buffer there
  # would add a level to one branch only.
  set clock_reach 600.0
  set clock_nets [dict create]
  foreach pin_name [electrical_violators -max_slew] {
    set iterm [$block findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      dict set clock_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  set clock_count 0
  dict for {name net} $clock_nets {
    set loads {}
    set driver {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
      if {[$iterm isOutputSignal]} {
        set driver [list {*}$point [$iterm getInst]]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [list {*}$point [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$iterm getInst] $iterm]
      }
    }
    if {$driver eq {} || $loads eq {}} {
      continue
    }
    lassign $driver driver_x driver_y driver_inst
    set root 0
    set input [$driver_inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]] > 0} {
      set root 1
    }
    # A net below the root whose driver is already a clkbuf_16 (a feeder along the band) and
    # whose loads lie in one cluster is split the same way, every load with the same number of
    # new levels; with two or more clusters it gets clones of its driver (below). Weaker drivers
    # are sized up below instead.
    set strongest [expr {[[$driver_inst getMaster] getName] eq "sky130_fd_sc_hd__clkbuf_16"}]
    if {!$root && !$strongest} {
      continue
    }
    set groups [load_clusters $loads 200.0]
    # Below the root, a net whose loads lie in two or more clusters gets a clone of its driver
    # for each cluster but the first, which keeps the branch's number of levels: a buffer level
    # added below a feeder (as d8850d7 did) makes its branches later than the rest of the tree
    # and raises the skew.
    if {!$root && [llength $groups] > 1} {
      set pin_groups {}
      foreach group $groups {
        set iterms {}
        foreach load $group {
          if {[[[lindex $load 3] getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
            lappend iterms [lindex $load 4]
          }
        }
        if {$iterms ne {}} {
          lappend pin_groups $iterms
        }
      }
      set clones [split_by_clones $driver_inst $pin_groups]
      dict set violation_nets $name $net
      puts [format "eco: %s clock net %s over the slew limit, %d loads in %d clusters, %d clones of its driver" \
        $stage $name [llength $loads] [llength $groups] $clones]
      continue
    }
    set far 0.0
    foreach group $groups {
      lassign [group_box $group] x1 y1 x2 y2
      set far [expr {max($far, abs(($x1 + $x2) / 2 - $driver_x) + abs(($y1 + $y2) / 2 - $driver_y))}]
    }
    if {$root && $far <= $clock_reach} {
      continue
    }
    set levels [expr {max(1, int(ceil($far / $clock_reach)))}]
    set touched [list $driver_inst]
    foreach load $loads {
      lappend touched [lindex $load 3]
    }
    set held {}
    foreach inst $touched {
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch false
        lappend held $inst
      }
    }
    set group_index 0
    foreach group $groups {
      lassign [group_box $group] x1 y1 x2 y2
      set centre_x [expr {($x1 + $x2) / 2}]
      set centre_y [expr {($y1 + $y2) / 2}]
      set load_pins [lmap load $group {sta::find_pin [lindex $load 2]}]
      for {set step $levels} {$step >= 1} {incr step -1} {
        set fraction [expr {double($step) / $levels}]
        set location [list [expr {$driver_x + ($centre_x - $driver_x) * $fraction}] \
          [expr {$driver_y + ($centre_y - $driver_y) * $fraction}]]
        set buffer_name ${stage}_clock_${clock_count}_${group_index}_$step
        # insert_buffer appends a number to the name that it is given.
        set inserted [insert_buffer -net $name -load_pins $load_pins \
          -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location $location -buffer_name $buffer_name]
        set buffer [$block findInst [get_full_name $inserted]]
        if {$buffer eq "NULL"} {
          error "eco: $stage clock buffer $buffer_name was not inserted on $name"
        }
        lappend held $buffer
        set load_pins [list [sta::find_pin [$buffer getName]/A]]
      }
      incr group_index
    }
    # global_connect leaves dont_touch cells out, so the new buffers' supply pins are joined
    # before they get the flag (in cinema's round of 30ee12b they were not, and sign-off's grid
    # check found their 24 supply pins on no net).
    global_connect
    foreach inst $held {
      $inst setDoNotTouch true
    }
    puts [format "eco: %s clock net %s, %d loads up to %.0f um from its driver, %d groups of %d clkbuf_16 each" \
      $stage $name [llength $loads] $far [llength $groups] $levels]
    incr clock_count
  }

  # CLOCK NETS BELOW THE ROOT
  # A clock net below the root with a pin over the slew limit gets the strongest clock buffer
  # as its driver, which keeps the branch's number of levels. Such nets were left over the
  # limit at the clock-section inputs in cinema's sign-off run of a3463c7 (0.76 to 0.90 ns at
  # ss).
  foreach pin_name [electrical_violators -max_slew] {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
      continue
    }
    foreach net_iterm [[$iterm getNet] getITerms] {
      if {![$net_iterm isOutputSignal]} {
        continue
      }
      set driver_inst [$net_iterm getInst]
      if {[regexp {^sky130_fd_sc_hd__clkbuf_(1|2|4|8)$} [[$driver_inst getMaster] getName]]} {
        set held [$driver_inst isDoNotTouch]
        $driver_inst setDoNotTouch false
        replace_cell [$driver_inst getName] sky130_fd_sc_hd__clkbuf_16
        $driver_inst setDoNotTouch $held
        puts "eco: $stage clock net [[$iterm getNet] getName] over the slew limit, driver\
          [$driver_inst getName] sized to clkbuf_16"
      }
    }
  }

  # ANTENNA NETS AT MEMORY INPUTS
  # repair_antennas crashes on a net that breaks the ratio at a memory pin (signal 11 in
  # dbInst::getBBox under RepairAntennas::setDiodeLoc, cinema at 6eddf25 and 087fa80). Such a
  # net gets a buffer beside that pin, so that its long wire ends at a cell input, where the
  # round's antenna repair can place diodes.
  check_antennas -report_file $::env(REPORT_DIR)/${stage}_antenna_before.rpt
  set stream [open $::env(REPORT_DIR)/${stage}_antenna_before.rpt]
  set text [read $stream]
  close $stream
  set memory_pins [dict create]
  foreach {match name pin master} [regexp -all -inline -line {^Net: (\S+)\n\s+Pin:\s+(\S+) \((\S+)\)} $text] {
    if {[[[ord::get_db] findMaster $master] isBlock]} {
      dict set memory_pins $pin $name
    }
  }
  dict for {pin name} $memory_pins {
    set box [[$block findITerm $pin] getBBox]
    insert_buffer -net $name -load_pins [sta::find_pin $pin] -buffer_cell sky130_fd_sc_hd__buf_4 \
      -location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]] -buffer_name ${stage}_antenna
    puts "eco: $stage net $name over the antenna ratio at memory pin $pin, buffered beside it"
  }

  # NETS STILL OVER THE SLEW OR LOAD LIMIT
  # repair_design has no estimate here for the wires that it would add (EST-0027). In cinema's
  # round of aca09d9 it left the net of a channel buffer in the south row over both limits
  # (gap_net_south_13110390: 0.567 pF, 2,909 um of wire for loads 330 um east and 230 um south
  # of the buffer, 2.9 ns of slew at its loads at ss), and with it the worst setup path
  # (-0.527 ns, 1.4 ns in that wire). The loads of each signal net still over the slew limit
  # are split in halves across their longer side until a group spans at most 400 um (width
  # plus height), and each group gets a buffer at its centre, or halfway to the driver for a
  # single load. One buffer at the centre of 22 clock-gate enables spread over 860 um left
  # them at 1.19 ns in the round of 375e3c6. A net over the load limit at its driver gets a
  # buffer beside the driver's pin (a staging memory output at 28.45 fF against 27.56).
  set slew_nets [dict create]
  set load_nets [dict create]
  foreach {check nets} {-max_slew slew_nets -max_capacitance load_nets} {
    foreach pin_name [electrical_violators $check] {
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]
          && [llength [$net getBTerms]] == 0} {
        dict set $nets [$net getName] $net
      }
    }
  }
  set split_count 0
  dict for {name net} $load_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [$iterm getBBox]
        set location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
        insert_buffer -net $name -buffer_cell sky130_fd_sc_hd__buf_4 -location $location \
          -buffer_name ${stage}_split_$split_count
        incr split_count
        puts "eco: $stage net $name over the load limit, buffered beside its driver $location"
        dict unset slew_nets $name
        break
      }
    }
  }
  dict for {name net} $slew_nets {
    set loads {}
    set driver {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
      if {[$iterm isInputSignal]
          && [[[$iterm getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
        lappend loads [list {*}$point [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      } elseif {[$iterm isOutputSignal]} {
        set driver $point
      }
    }
    if {$loads eq {} || $driver eq {}} {
      continue
    }
    set groups [load_groups $loads 400.0]
    foreach group $groups {
      lassign [group_box $group] x1 y1 x2 y2
      set location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
      if {[llength $group] == 1} {
        lassign $driver driver_x driver_y
        set location [list [expr {($x1 + $driver_x) / 2}] [expr {($y1 + $driver_y) / 2}]]
        # A memory pin lies on the memory's edge, and the point halfway to its driver can lie on
        # the far side of the memory: cinema's eco_late of bf6f10a put a buffer 410 um above the
        # state memory for a data input on its south edge (1.25 ns of slew at ss with its
        # route round the memory). Such a buffer stands beside the pin.
        set load_iterm [$block findITerm [lindex $group 0 2]]
        if {$load_iterm ne "NULL" && [[[$load_iterm getInst] getMaster] isBlock]} {
          set box [$load_iterm getBBox]
          set location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
        }
      }
      set pins {}
      foreach load $group {
        lappend pins [sta::find_pin [lindex $load 2]]
      }
      insert_buffer -net $name -load_pins $pins -buffer_cell sky130_fd_sc_hd__buf_4 -location $location \
        -buffer_name ${stage}_split_$split_count
      incr split_count
    }
    puts "eco: $stage net $name over the slew limit after repair_design, [llength $loads] loads in\
      [llength $groups] groups, each buffered"
  }
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
}
if {!$size_only} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}

# LEGALIZATION AND TIMING AGAIN
# Legalization moves only the changed cells, and in a full spot it takes an upsized cell far
# from where the repair timed it: in cinema's eco_late of 7db05d9 a nor2_2 upsized to nor2_4
# went from (1555, 609) to (1517, 631) um, its input net's wire grew from 0.011 to 0.028 pF,
# and setup went from +0.130 ns in the repair's view to -0.403 ns after the route. After each
# legalization the nets of every changed cell are estimated again where the cells now stand,
# and setup (by sizing and pin swaps) and hold are repaired again, up to three times.
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]
        && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
proc estimate_changed_nets {} {
  set nets [dict create]
  foreach inst [$::block getInsts] {
    if {[unchanged $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK RESET SCAN TIEOFF}} {
        dict set nets [$net getName] 1
      }
    }
  }
  foreach name [dict keys $nets] {
    set sta_net [get_nets -quiet $name]
    if {$sta_net eq ""} {
      error "eco: $::stage net $name of a changed cell not found for its estimate"
    }
    est::estimate_parasitic_net $sta_net
  }
  # The estimate does not tell the timer, which would keep the delays of the repair's view.
  sta::delays_invalid
  return [dict size $nets]
}
for {set pass 1} {1} {incr pass} {
  legalize
  set estimated [estimate_changed_nets]
  report_slack "legalized, $estimated nets estimated,"
  set setup_short [expr {[sta::worst_slack_cmd max] < [sta::time_ui_sta $::env(SETUP_MARGIN)]}]
  set hold_short [expr {!$size_only && [sta::worst_slack_cmd min] < 0}]
  if {$pass > 3 || (!$setup_short && !$hold_short)} {
    break
  }
  if {$setup_short} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal \
      -sequence "sizeup,swap"
  }
  if {$hold_short} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  }
}

# The incremental reroute can leave overflow around the changed nets (GRT-0116 in flow
# 64c6ed7), which the detailed route below clears.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORT_DIR)/${stage}_grt.rpt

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
puts "eco: $stage $changed cells added, resized or moved, [dict size $nets] nets to route again"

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
    set stream [open $::env(REPORT_DIR)/$::stage\_blocked.txt a]
    foreach {match entry} $entries {
      puts $stream $entry
      puts "eco: blocked $entry"
    }
    close $stream
    error $message
  }
}
route ${stage}_drt.rpt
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
      puts "eco: $stage [$inst getName] moved by the antenna repair, its wires routed again"
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  route ${stage}_drt_antenna.rpt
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
    puts "eco: $stage tie cell $name moved for its padding, its wires routed again"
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
  route ${stage}_drt_tie.rpt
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
# PINS LEFT OVER A LIMIT
# The late functional round is the last to repair slew and load, so a pin that it leaves over
# a limit on its own extraction stops the stage, with the pins listed in
# reports/eco_late_electrical.rpt. Its database is then kept as eco_late_failed.odb, so that
# make does not take it for a finished stage.
if {$mode eq "func"} {
  set left [concat [electrical_violators -max_slew] [electrical_violators -max_capacitance]]
  set stream [open $::env(REPORT_DIR)/${stage}_electrical.rpt w]
  puts $stream [join $left "\n"]
  close $stream
  puts "eco: $stage [llength $left] pins over the slew or load limit after the round"
  if {$stage eq "eco_late" && $left ne {}} {
    file rename -force $::env(OUTPUT_DB) [file rootname $::env(OUTPUT_DB)]_failed.odb
    error "eco: $stage left [llength $left] pins over the slew or load limit: [lrange $left 0 9]"
  }
}
