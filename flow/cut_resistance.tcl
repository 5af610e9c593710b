# The platform's technology LEF leaves mcon and via4 without resistance and gives via3 0.38 ohm,
# so extraction takes the cuts' values from the kit's own technology LEF. Wires take the rules
# file's values (no -lef_res), as the kit's extraction does.
set tlef [open $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
set layer ""
foreach line [split [read $tlef] "\n"] {
  if {[regexp {^LAYER (\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s+TYPE CUT} $line]} {
    set cut($layer) 1
  } elseif {[regexp {^\s+RESISTANCE ([0-9.]+) ;} $line -> ohms] && [info exists cut($layer)]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "extract: no layer $layer in the database"
    }
    $tech_layer setResistance $ohms
    puts "extract: $layer $ohms ohm"
  }
}
close $tlef
