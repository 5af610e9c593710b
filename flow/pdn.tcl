source flow/common.tcl

# TAPS
# The kit has no end-cap cell, so decap_3 closes each row, as in the kit's reference flow.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -endcap_master sky130_fd_sc_hd__decap_3 -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# met1 rails under the rows, met4 straps up and met5 straps across at the chip grid pitch. The
# met5 straps are the block's supply pins, where the chip grid lands on them.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 54.4 -offset 27.2
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MEMORY GRID
# Each memory has vccd1 and vssd1 rings on met3 and met4 at its edge. The met5 straps that
# cross a memory land on the ring's met4 sides.
define_pdn_grid -name memories -macro -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid memories -layers {met4 met5}

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT_DB)
