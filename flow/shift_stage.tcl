# Scan shift timing of a stage
# SHIFT_STAGE=cts repairs the clock tree stage's database in place; route reports the routed one; final
# reports the final one and stops on a miss.
source flow/shift.tcl
set stage $::env(SHIFT_STAGE)
if {$stage eq "cts"} {
  open_shift $out_dir/7_cts.odb ""
} elseif {$stage eq "route"} {
  open_shift $out_dir/10_route.odb $out_dir/10_route.spef
} elseif {$stage eq "final"} {
  set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "build/irb/final"}]
  open_shift $final_dir/irb_top.odb $out_dir/final.spef
} else {
  error "shift: SHIFT_STAGE must be cts, route or final"
}
require_constrained shift_$stage
report_corners shift_$stage $corners
report_scan_enable shift_$stage

# Report the routed and the final database; stop on a shift miss in the final one
if {$stage ne "cts"} {
  set report $out_dir/shift_${stage}_timing.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $report
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
  if {$stage eq "final"} {
    foreach corner $corners {
      set scene [sta::find_scene $corner]
      foreach side {max min} {
        if {[sta::worst_slack_scene $scene $side] < 0} { error "shift: the final database misses shift timing at $corner" }
      }
    }
  }
  exit 0
}

# Repair setup, then hold with the functional margin, at both corners
set hold_margin_ps 10
repair_timing -setup -repair_tns 100 -max_passes 500
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 5 -verbose
report_corners shift_cts_repaired $corners
report_scan_enable shift_cts_repaired

# Legalize and save
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners shift_cts_legal $corners
report_scan_enable shift_cts_legal
global_connect
require_supplies shift_cts
save_stage 7_cts
