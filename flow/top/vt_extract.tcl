set_thread_count 4
read_db $::env(INPUT_DB)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(INPUT_DB)].spef
