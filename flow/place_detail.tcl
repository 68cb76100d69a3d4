# Detailed placement and placed timing
source flow/common.tcl
open_stage $out_dir/5_resize.odb

# Legalize
set_placement_padding -global -left $detail_pad -right $detail_pad
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
require_supplies place_detail
require_legal_macros place_detail
require_constrained place_detail

# Report timing at the slow corner
estimate_parasitics -placement
set report $out_dir/place_detail_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report

# Group the failing paths by the registers at both ends
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set key "[regsub -all {\[[0-9]+\]} [lindex [split $start /] 0] {[*]}] -> [regsub -all {\[[0-9]+\]} [lindex [split $end /] 0] {[*]}]"
  if {![dict exists $groups $key]} { dict set groups $key [list 0 0.0 $start $end] }
  lassign [dict get $groups $key] count worst first_start first_end
  set slack [get_property $path slack]
  if {$count == 0 || $slack < $worst} { set worst $slack; set first_start $start; set first_end $end }
  dict set groups $key [list [incr count] $worst $first_start $first_end]
}
set ranked [lsort -real -index 1 [lmap {key value} $groups { list $key {*}$value }]]
set handle [open $out_dir/place_detail_groups.txt w]
foreach entry $ranked {
  lassign $entry key count worst
  puts $handle [format "%8.1f ps %6d endpoints  %s" $worst $count $key]
}
close $handle
foreach entry [lrange $ranked 0 9] {
  lassign $entry key count worst start end
  report_checks -path_delay max -from [concat [get_pins -quiet $start] [get_ports -quiet $start]] -to [concat [get_pins -quiet $end] [get_ports -quiet $end]] -fields {fanout cap slew} -digits 1 >> $report
}
puts "place_detail: [dict size $groups] failing register groups in $out_dir/place_detail_groups.txt"

# Report the worst read path out of the line buffers
set reads [get_pins -quiet -of_objects [get_cells -quiet *u_lb*] -filter "direction == output"]
if {![llength $reads]} { error "place_detail: no line-buffer read pins found" }
puts "place_detail: worst line-buffer read path"
report_checks -path_delay max -from $reads -fields {fanout cap slew} -digits 1

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

# Count cells by threshold flavour
set counts {L 0 R 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] && ![string match TAPCELL* $master]} {
    dict incr counts $flavour
    incr cells
  }
}
set slvt_pct [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "place_detail: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%, cap %d%%)" $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] $slvt_pct $slvt_cap_pct]

save_stage 6_place_detail
