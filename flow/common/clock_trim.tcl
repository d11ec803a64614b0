proc block_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

proc is_register {cell} {
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  expr {$master ne "NULL" && ![$master isBlock] && [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]}
}

# Clock pins of the registers that start or end a path at a port. The test
# controls are held in sign-off's modes, so they start no port path.
proc port_register_pins {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode}} {
      lappend inputs $port
    }
  }
  set cells {}
  foreach {option ports end} [list -from $inputs endpoint -to [all_outputs] startpoint] {
    foreach path [find_timing_paths $option $ports -path_delay max -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set cell [get_cells -of_objects [get_property $path $end]]
      if {[is_register $cell]} {
        dict set cells [get_full_name $cell] 1
      }
    }
  }
  lmap name [dict keys $cells] {get_pins $name/CLK}
}

# {pin {corner ps}} for the given clock, as the port budgets measure it.
proc register_latencies {clock} {
  set found {}
  set all [::clock_arrival::latencies [block_masters]]
  if {![dict exists $all $clock]} {
    return {}
  }
  dict for {pin corners} [dict get $all $clock] {
    dict set found [sta::get_full_name $pin] [dict map {corner seconds} $corners {expr {$seconds * 1e12}}]
  }
  return $found
}

proc mean_latencies {latencies} {
  set sums {}
  dict for {pin corners} $latencies {
    dict for {corner time} $corners {
      set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
      dict set sums $corner [expr {$sum + $time}]
    }
  }
  dict map {corner sum} $sums {expr {$sum / [dict size $latencies]}}
}

# Largest distance from the mean over the corners, signed, for each pin.
proc port_offsets {clock pins} {
  set latencies [register_latencies $clock]
  set means [mean_latencies $latencies]
  set offsets {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {![dict exists $latencies $name]} continue
    set worst 0.0
    dict for {corner time} [dict get $latencies $name] {
      set offset [expr {$time - [dict get $means $corner]}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
    dict set offsets $name $worst
  }
  return $offsets
}

proc pin_centroid {names} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach name $names {
    set term [sta::sta_to_db_pin [get_pins $name]]
    lassign [$term getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / double($dbu) / [llength $names]}]
    set y [expr {$y + $pin_y / double($dbu) / [llength $names]}]
  }
  list $x $y
}

proc net_of {name} {
  [sta::sta_to_db_pin [get_pins $name]] getNet
}

# The clock input to lift for a late leaf net. A leaf behind a clock gate
# is lifted at the gate, which moves its whole branch. Any other leaf is
# lifted at its own buffer. Either input then takes the input net of the
# buffer that drove it.
proc lift_point {net} {
  set chain {}
  for {set level 0} {$level < 4} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set input [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } else {
      break
    }
    set parent [[$input getNet] getFirstOutput]
    set liftable [expr {$parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]}]
    lappend chain [list $input [string match ICG* $master] $liftable]
    set net [$input getNet]
  }
  foreach link $chain {
    lassign $link input gate liftable
    if {$gate} {
      return [expr {$liftable ? $input : ""}]
    }
  }
  lassign [lindex $chain 0] input gate liftable
  expr {$liftable ? $input : ""}
}

# Count of offsets beyond the limit, and the largest distance from the mean.
proc offset_summary {offsets limit} {
  set beyond 0
  set worst 0.0
  foreach offset [dict values $offsets] {
    if {abs($offset) > $limit} {
      incr beyond
    }
    set worst [expr {max($worst, abs($offset))}]
  }
  list $beyond $worst
}

# Registers on port paths must be clocked within 50 ps of their clock's
# mean at every corner, and the tree builder balances gated and free
# branches only coarsely. Early registers get a buffer of their own on their
# leaf net, placed among them. A late leaf is driven from one level higher in the tree, which is
# kept only where fewer port registers then lie beyond the limit and the
# worst of them comes no further out.
proc trim_port_skew {clock limit {rounds 2}} {
  set pins [port_register_pins]
  set count 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set offsets [port_offsets $clock $pins]
    set early {}
    set late {}
    dict for {name offset} $offsets {
      if {$offset < -$limit} {
        dict lappend early [[net_of $name] getName] $name
      } elseif {$offset > $limit} {
        dict lappend late [[net_of $name] getName] $name
      }
    }
    utl::info FLW 60 [format "%s round %d: %d port registers, %d early and %d late beyond %.0f ps" $clock $round \
      [llength $pins] [llength [concat {*}[dict values $early]]] [llength [concat {*}[dict values $late]]] $limit]
    if {![dict size $early] && ![dict size $late]} break

    dict for {net names} $early {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [lmap name $names {get_pins $name}] \
        -location [pin_centroid $names] -buffer_name ${clock}_port_delay_[incr count]
    }
    estimate_parasitics -placement

    set inputs {}
    set lifted {}
    dict for {net names} $late {
      set input [lift_point [[ord::get_db_block] findNet $net]]
      if {$input eq ""} continue
      set key [[$input getInst] getName]
      dict set inputs $key $input
      dict lappend lifted $key {*}$names
    }
    # Lifts are made one at a time and each is judged on every port
    # register, since a lift loads its new net and slows the branches that
    # already hang there.
    set kept 0
    set before [offset_summary [port_offsets $clock $pins] $limit]
    dict for {key input} $inputs {
      set old_net [$input getNet]
      set parent [[$old_net getFirstOutput] getInst]
      $input disconnect
      $input connect [[$parent findITerm A] getNet]
      estimate_parasitics -placement
      set after [offset_summary [port_offsets $clock $pins] $limit]
      lassign $before beyond_before worst_before
      lassign $after beyond_after worst_after
      if {$beyond_after < $beyond_before && $worst_after <= $worst_before} {
        utl::info FLW 61 [format "%s driven one level up: %d port registers beyond %.0f ps, worst %.1f ps" \
          $key $beyond_after $limit $worst_after]
        set before $after
        incr kept
      } else {
        $input disconnect
        $input connect $old_net
        estimate_parasitics -placement
      }
    }
    if {!$kept && ![dict size $early]} break
  }
  set offsets [port_offsets $clock $pins]
  set values [lsort -real [dict values $offsets]]
  utl::info FLW 63 [format "%s port registers from %.1f to %.1f ps of the mean" $clock [lindex $values 0] [lindex $values end]]
}

# Clock pins of registers whose edge is slower than the limit at the slow
# corner get a buffer beside them on their leaf net.
proc mend_clock_slew {limit} {
  set slow {}
  foreach pin [all_registers -clock_pins] {
    if {![is_register [get_cells -of_objects $pin]]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $limit} {
      dict lappend slow [[net_of [get_full_name $pin]] getName] [get_full_name $pin]
    }
  }
  set count 0
  dict for {net names} $slow {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [lmap name $names {get_pins $name}] \
      -location [pin_centroid $names] -buffer_name clock_slew_buffer_[incr count]
  }
  estimate_parasitics -placement
  utl::info FLW 62 [format "%d leaf nets with clock pins slower than %.0f ps at the slow corner" $count $limit]
}
