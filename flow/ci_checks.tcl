set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
read_liberty $::env(LIB_SLOW)
foreach lib $::env(LIB_MACROS) {
  read_liberty $lib
}
set failures {}

# CONSTRAINTS
# The flow's log is searched between these markers for STA warnings on objects that match
# nothing, each of which fails the check.
puts "ci: reading $::env(SDC)"
read_sdc $::env(SDC)
puts "ci: read $::env(SDC)"

if {![check_setup -verbose]} {
  lappend failures "check_setup is not clean in $::env(SDC)"
}
set unconstrained [sta::check_timing_cmd 0 0 0 0 1 0 0]
if {[llength $unconstrained]} {
  lappend failures "unconstrained endpoints in $::env(SDC)"
}

if {$::env(FULL) eq "1"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]

  # MACRO PLACEMENT
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend failures "$name is off the manufacturing grid at ($x $y)"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getId] >= [$second getId]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend failures "[$first getName] overlaps [$second getName]"
      }
    }
  }
  puts "ci: [llength $macros] macros checked"

  # SUPPLIES
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_pins
      }
    }
  }
  if {$open_pins} {
    lappend failures "$open_pins supply pins are on no net"
  }
  # Cells are not legalized yet, so their rail pins do not touch the rails. The grid, the
  # memory rings and the block pins are checked here, and every cell's supply pin by its net.
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      lappend failures "$net: $message"
    }
  }
}

# VERDICT
foreach failure $failures {
  puts "ci: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "ci: PASS"
