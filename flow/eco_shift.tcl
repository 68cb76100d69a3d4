# Scan shift repair ahead of the routed ECO
# Repairs shift on the routed database's extraction and notes what the database held before, so that the
# ECO (flow/eco.tcl) legalizes and routes these changes with its own.
source flow/shift.tcl
open_shift $out_dir/10_route.odb $out_dir/10_route.spef
require_constrained shift_eco
report_corners shift_eco $corners
report_scan_enable shift_eco

# Note every cell's place and size, and every net's pins, before the repair
remove_fillers
set block [ord::get_db_block]
set handle [open $out_dir/10_route_shift_before.tcl w]
puts $handle "# Cells and nets of 10_route.odb before the shift repair (written by flow/eco_shift.tcl)"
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

# Repair setup, then hold with the functional margin, at both corners. Every buffer stays: a buffer
# removal on the routed database crashed the resizer (in GlobalRouter::getPinGridPositions).
global_route -start_incremental
set hold_margin_ps 10
repair_timing -setup -repair_tns 100 -max_passes 500 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 5 -verbose
report_corners shift_eco_repaired $corners
report_scan_enable shift_eco_repaired
save_stage 10_route_shift
