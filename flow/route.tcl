# Routing
source flow/common.tcl
source flow/corners.tcl
source flow/extract.tcl
set corners {ss ff}
set ::clock_tree_built 1

# Restart from the saved global or detailed route when asked
set resume [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "cts"}]
if {$resume eq "detail"} {
  open_corners $out_dir/9_detail_route.odb $corners
} elseif {$resume eq "grt"} {
  open_corners $out_dir/8_global_route.odb $corners
} else {
  open_corners $out_dir/7_cts.odb $corners
  require_constrained route

  # Route globally, signals on M2 to M7 and the clock on its own layers
  pin_access
  file delete -force $out_dir/congestion.rpt
  global_route -congestion_iterations 50 -congestion_report_file $out_dir/congestion.rpt -allow_congestion -verbose
  if {[file exists $out_dir/congestion.rpt] && [file size $out_dir/congestion.rpt] > 0} {
    save_stage 8_global_route_congested
    error "route: global routing left overflow, see $out_dir/congestion.rpt"
  }
  estimate_parasitics -global_routing
  report_corners global_route $corners

  # Repair on global-route parasitics, then legalize and route the changed nets again. Hold is repaired to a
  # margin of 10 ps, and to 25 ps at the registers that the stream inputs feed. Their clocks run 20 to 35 ps
  # after the mean arrival that the input delays are referred to, and detailed routing took 24 ps of FF
  # hold slack from them in run b6 (+8.5 ps here, -15.2 ps extracted). A margin of 25 ps everywhere would
  # take 13,184 endpoints at FF, against 32 under 10 ps (run r7, clock tree on placement parasitics).
  set hold_margin_ps 10
  set stream_capture {}
  foreach path [find_timing_paths -from [get_ports {ld_valid ld_data[*] res_ready}] -path_delay min \
      -group_path_count 10000 -endpoint_path_count 1] {
    lappend stream_capture {*}[get_pins -of_objects [[get_property $path endpoint] instance] -filter "lib_pin_name == CLK"]
  }
  puts "route: [llength $stream_capture] registers behind the stream inputs repaired to 25 ps of hold"
  repair_design
  repair_timing -setup -repair_tns 100 -max_passes 2000
  set_clock_uncertainty -hold [expr {8 + 15}] $stream_capture
  repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 20
  unset_clock_uncertainty -hold $stream_capture
  global_route -start_incremental
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt
  estimate_parasitics -global_routing
  report_corners global_route_repaired $corners
  global_connect
  require_supplies global_route
  write_guides $out_dir/8_global_route.guide
  save_stage 8_global_route
}

if {$resume ne "detail"} {
  # Stop on an antenna rule that the layout breaks; the platform has no diode cell
  set antenna_rules 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} { incr antenna_rules }
  }
  puts "route: $antenna_rules layers carry antenna rules"

  # Route in detail on the guides, within the layers set for global routing
  detailed_route -output_drc $out_dir/route_drc.rpt -output_maze $out_dir/maze.log -drc_report_iter_step 5 -verbose 1
  if {$antenna_rules} {
    set antenna_violations [check_antennas -report_file $out_dir/antenna.rpt]
    if {$antenna_violations} { error "route: $antenna_violations nets break antenna rules" }
  }
  save_stage 9_detail_route
}

# Fill every row and keep the taps, with fillers of each flavour since each implant needs its own
set fillers {}
foreach flavour $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect
require_supplies route

# Write the routed and filled database; the ECO stage makes the final one from it
save_stage 10_route

# Report timing on extracted parasitics
extract_routed 10_route
foreach corner $corners {
  read_spef -corner $corner $out_dir/10_route.spef
}
report_corners route $corners
set report $out_dir/route_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_design_area
