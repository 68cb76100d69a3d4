# Scan shift timing
# SHIFT_STAGE=cts repairs the placed tree's database in place; route reports the routed database; eco repairs the
# routed database ahead of the ECO, which then legalizes and routes what changed; final reports the final one.
# Each session reads the shift constraints alone, since one session can't hold both modes' port delays.
source flow/common.tcl
source flow/corners.tcl
set corners {ss ff}
set stage $::env(SHIFT_STAGE)
set inputs {cts {7_cts.odb {}} route {10_route.odb 10_route.spef} eco {10_route.odb 10_route.spef} final {{} {}}}
if {![dict exists $inputs $stage]} { error "shift: SHIFT_STAGE must be cts, route, eco or final" }
lassign [dict get $inputs $stage] odb spef
if {$stage eq "final"} {
  set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "build/irb/final"}]
  set odb_file $final_dir/irb_top.odb
  set spef_file $out_dir/final.spef
} else {
  set odb_file $out_dir/$odb
  set spef_file [expr {$spef eq "" ? "" : "$out_dir/$spef"}]
}

# Open the stage's database with the shift constraints
read_corners $corners
read_db $odb_file
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
if {$spef_file eq ""} {
  estimate_parasitics -placement
} else {
  foreach corner $corners {
    read_spef -corner $corner $spef_file
  }
}
require_constrained shift_$stage
report_corners shift_$stage $corners

# Worst scan_en slack to the scan flops and clock gates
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
report_scan_enable shift_$stage

if {$stage in {route final}} {
  # Stop on a shift miss that no later stage repairs
  if {$stage eq "final"} {
    foreach corner $corners {
      set scene [sta::find_scene $corner]
      foreach side {max min} {
        if {[sta::worst_slack_scene $scene $side] < 0} { error "shift: the final database misses shift timing at $corner" }
      }
    }
  }
  set report $out_dir/shift_${stage}_timing.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $report
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
  exit 0
}

# Note every cell's place and size, and every net's pins, so that the ECO routes again only what changes here
if {$stage eq "eco"} {
  remove_fillers
  set block [ord::get_db_block]
  set handle [open $out_dir/10_route_shift_before.tcl w]
  puts $handle "# Cells and nets of 10_route.odb before the shift repair (flow/shift.tcl)"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts $handle [list dict set before [$inst getName] [list [$master getWidth] [$master getHeight] {*}[$inst getLocation] [$inst getOrient]]]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [lmap iterm [$net getITerms] { $iterm getName }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    puts $handle [list dict set connected [$net getName] [lsort $pins]]
  }
  close $handle
}

# Repair setup, then hold with the functional margin, at both corners
set hold_margin_ps 10
repair_timing -setup -repair_tns 100 -max_passes 500
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 5 -verbose
report_corners shift_${stage}_repaired $corners
report_scan_enable shift_${stage}_repaired

# Legalize before the route; the ECO legalizes what it changes itself
if {$stage eq "cts"} {
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_corners shift_cts_legal $corners
  report_scan_enable shift_cts_legal
  global_connect
  require_supplies shift_cts
  save_stage 7_cts
} else {
  save_stage 10_route_shift
}
