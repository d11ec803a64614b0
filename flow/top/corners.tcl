# Slow (SS) and fast (FF) corners as sign-off reads them. The memories have
# a typical view only, which serves both corners under the SDC's derate. The
# tiles have a view for each corner.
proc read_top_corners {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  set flavors [design_flavors]
  define_corners slow fast
  foreach {corner process} {slow SS fast FF} {
    foreach flavor $flavors {
      foreach lib [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${flavor}VT_${process}_nldm_2\[12\]*]] {
        read_liberty -corner $corner $lib
      }
    }
    foreach lib $::env(TOP_MEMORY_LIBS) {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::env(TOP_VIEWS)/spin_tile_$corner.lib
  }
}

# Mean clock arrival in ps over the given register clock pins, late (max)
# or early (min). With both corners loaded these are the slow corner's late
# and the fast corner's early arrivals.
proc mean_latency {pins side} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# Worst and total negative slack of each clock, setup at the slow corner and
# hold at the fast one, in lines that the run notes quote.
proc report_clock_slack {stage} {
  foreach {check side scene} {setup max slow hold min fast} {
    foreach clock {core_clk axi_clk link_clk} {
      set worst 1e9
      set total 0.0
      set endpoints 0
      foreach path [find_timing_paths -path_group $clock -path_delay $side -scenes $scene \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr endpoints
        }
      }
      utl::info FLW 40 [format "%s %s %s at %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
        $stage $clock $check $scene $worst $total $endpoints]
    }
  }
}

# Register clock pins of a clock, without the memories and tiles, whose
# timing checks make them count as registers too.
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Mean late arrival at the tiles' registers at the slow corner. They see the
# tile's own tree after their clock pin, whose latency is taken midway
# between the fastest and the slowest register in the tile's slow view.
proc tile_register_arrival {} {
  set view [open $::env(TOP_VIEWS)/spin_tile_slow.lib]
  set text [read $view]
  close $view
  regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> fastest
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> slowest
  set sum 0.0
  set tiles [get_cells -filter "ref_name == spin_tile" *]
  foreach tile $tiles {
    set sum [expr {$sum + [get_property [get_pins [get_full_name $tile]/core_clk] arrival_max_rise]}]
  }
  expr {$sum / [llength $tiles] + ($fastest + $slowest) / 2}
}
