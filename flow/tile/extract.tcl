source [file join [file dirname [info script]] .. common setup.tcl]

read_db $design_dir/7_route.odb

# Extraction drops the router's patches from the database it runs on, so it
# runs in a session of its own and the ECO reads the SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $design_dir/7_route.spef
