source [file join [file dirname [info script]] .. common setup.tcl]

read_db $design_dir/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# CHECKS
# A scan flop has no asynchronous reset, and a clock gate must pass shift
# edges, so the RTL's gates take their test enable from scan_en.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASR* $master] || [string match ASYNC_* $master]} {
    error "$master [$inst getName] has an asynchronous set or reset"
  }
  if {[string match ICG* $master] && [[$inst findITerm SE] getNet] ne $scan_enable} {
    error "clock gate [$inst getName] has its SE off scan_en"
  }
}

# SCAN FLOPS
# SDFH has the pins of DFFHQN plus SE and SI, and like it only QN, so every
# flop keeps its function. The scan inputs are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QNx(\d)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> edge drive flavour]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}_plain
  set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}${flavour}] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
global_connect
puts "swapped $swapped flops to scan flops"

foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "[$inst getName] is left without scan"
  }
}

write_db $design_dir/4_scan.odb
