source [file join [file dirname [info script]] .. flow common port_nets.tcl]
read_db $::env(DATABASE)
rename_port_named_nets [ord::get_db_block]
write_verilog $::env(NETLIST)
