read_db $::env(INPUT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -lef_res
write_spef $::env(SPEF)
