source constraints/spin_tile.flow.sdc

# A port that the tile doesn't have.
set_input_delay -clock core_clk 100 [get_ports no_such_port]
