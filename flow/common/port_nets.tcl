# Buffering an output port can leave the port's name on the driver's net,
# which write_verilog then prints as the port itself, driven twice. Such a
# net takes a suffix before any netlist is written.
proc rename_port_named_nets {block} {
  foreach port [$block getBTerms] {
    set name [$port getName]
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ne [$port getNet]} {
      $net rename "${name}_driver"
      utl::info FLW 30 "net $name renamed ${name}_driver, off its port"
    }
  }
}
