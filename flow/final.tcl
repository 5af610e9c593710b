source flow/common.tcl

# INSTANCE NAMES
# The ECO names a port's buffer after the port, and insert_buffer keeps the brackets of a bus
# port unescaped (scan_out[7]_eco_buffer12321 at 087fa80). Written out, that name reads as a
# bus bit, and sign-off's parasitics then did not fit the layout (its power and IR checks
# stopped, and two nets read as without parasitics). Such brackets become underscores.
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {(^|[^\\])[][]} $name]} {
    set new_name [regsub -all {\\?[][]} $name _]
    $inst rename $new_name
    puts "final: instance $name renamed $new_name"
  }
}

# METAL FILL
# The kit's fill rules for met1 to met5, placed around the routed wires.
density_fill -rules $::env(FILL_RULES)
global_connect

# FINAL VIEWS
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
write_verilog -include_pwr_gnd $::env(OUTPUT_PG_NETLIST)

# REPORTS
estimate_parasitics -placement
report_design_area
