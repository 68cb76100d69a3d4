# Scan shift timing sessions
# One session can't hold both modes' port delays, so shift is timed in sessions of its own.
source flow/common.tcl
source flow/corners.tcl
set corners {ss ff}

# Open a database with the shift constraints, on placement parasitics or on a SPEF
proc open_shift {odb_file spef_file} {
  global corners platform_dir signal_layers clock_layers layer_adjustment dont_use
  read_corners $corners
  read_db $odb_file
  set ::clock_tree_built 1
  read_sdc constraints/shift.sdc
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
  set_dont_use $dont_use
  if {$spef_file eq ""} {
    estimate_parasitics -placement
  } else {
    foreach corner $corners {
      read_spef -corner $corner $spef_file
    }
  }
}

# Worst scan_en slack to the scan flops and clock gates at each corner
proc report_scan_enable {label} {
  global corners
  set se_pins [get_pins -hierarchical */SE]
  foreach corner $corners {
    set figures {}
    foreach side {max min} check {setup hold} {
      set path ""
      foreach candidate [find_timing_paths -from [get_ports scan_en] -to $se_pins -path_delay $side -corner $corner \
          -group_path_count 100 -endpoint_path_count 1] {
        if {![$candidate is_unconstrained] && ($path eq "" || [$candidate slack] < [$path slack])} { set path $candidate }
      }
      if {$path eq ""} { error "shift: scan_en has no $check path at $corner" }
      lappend figures [format "%s %.1f ps at %s" $check [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
    }
    puts "$label: $corner scan_en worst [join $figures {, }]"
  }
}
