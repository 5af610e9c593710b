read_db $::env(INPUT_DB)
source flow/cut_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
