source flow/common.tcl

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
