yosys -import

set top foyer_t2
set out_dir $::env(SYNTH_DIR)
set lib_cells $::env(LIB_SLOW)
set lib_macros $::env(LIB_MACROS)
set hull_points $::env(HULL_POINTS)

# SOURCES
set sources $::env(RTL_FILES)

# LIBRARIES AS BLACK BOXES
read_liberty -overwrite -setattr liberty_cell -lib $lib_cells

# ELABORATION
# The memories' simulation models are read for their parameters and kept as black boxes.
set slang_args [list -D SYNTHESIS --top $top -I rtl -G HULL_POINTS=$hull_points --ignore-assertions --allow-use-before-declare]
# The revision's defines come from its design file (FOYER_T2_ARCHIVE selects the PLT logic).
foreach define $::env(RTL_DEFINES) {
  lappend slang_args -D $define
}
foreach name {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  lappend slang_args --blackboxed-module $name
  lappend sources $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$name.v
}
read_slang {*}$slang_args {*}$sources
setattr -unset init

# The model parameters are dropped and the Liberty views replace the models.
foreach name {NUM_WMASKS DATA_WIDTH ADDR_WIDTH RAM_DEPTH DELAY VERBOSE T_HOLD} {
  setparam -unset $name t:sky130_sram_*
}
foreach lib $lib_macros {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
hierarchy -check -top $top

# GENERIC SYNTHESIS
# Adders become Kogge-Stone carry trees here and are left out of ABC's own adder mapping,
# because the ripple chains that ABC otherwise builds miss the clock at the slow corner.
# No state machine is extracted (-nofsm), so that every state register keeps the RTL's encoding
# and name, and the netlist's resets pair with the RTL's (FSM extraction recoded
# u_precinct_engine.fetch_state in the f10619f netlists).
synth -top $top -flatten -nofsm -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# LATCH CHECK
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr t:\$_DLATCH_* t:\$_DLATCHSR_*

# FLIP-FLOPS
# Registers take the names of the signals they drive, so that reports and equivalence
# checks can tell them apart.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
# Only flip-flops with a scan twin that keeps the timing of the plain cell are allowed.
set dont_use {}
foreach pattern {*__edf* *__sedf* *__dfxbp* *__dfrbp* *__dfsbp* *__dfbbn* *__dfrtn* *__sdf*
                 *__probe* *__lpflow* *__dl* *__clkdlybuf*} {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $lib_cells {*}$dont_use
opt

# LOGIC MAPPING
# ABC maps for delay against the slow corner at the clock period. Its inputs and outputs are
# mostly flip-flop pins, so they are modelled as a small driver and a light load.
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
set constr_file $out_dir/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $constr "set_load 5"
close $constr
abc -script $abc_script -liberty $lib_cells {*}$dont_use -constr $constr_file -D 12000
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# CHECKS AND REPORTS
tee -o $out_dir/check.rpt check -mapped
set stat_libs [concat -liberty $lib_cells {*}[lmap lib $lib_macros {list -liberty $lib}]]
tee -o $out_dir/stat.rpt stat {*}$stat_libs
tee -q -o $out_dir/stat_cells.rpt stat -liberty $lib_cells t:sky130_fd_sc_hd__*
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
