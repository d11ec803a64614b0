source [file join [file dirname [info script]] .. common setup.tcl]

read_db $design_dir/8_eco.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $design_dir/8_eco.spef
