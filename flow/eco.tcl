# Routed-database ECO
source flow/common.tcl
source flow/corners.tcl
source flow/extract.tcl
source flow/stream.tcl
set corners {ss ff}
set ::clock_tree_built 1
open_corners $out_dir/10_route.odb $corners
require_constrained eco
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time on the routed stage's extracted parasitics
foreach corner $corners {
  read_spef -corner $corner $out_dir/10_route.spef
}
report_corners eco_start $corners

# Note where every cell stands and its size, to find what the change moves; a flavour swap keeps both
remove_fillers
proc footprint {inst} {
  set master [$inst getMaster]
  return [list [$master getWidth] [$master getHeight] {*}[$inst getLocation] [$inst getOrient]]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}
global_route -start_incremental

# Location of a set of pins, in um
proc centroid {pins} {
  global dbu
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] px py
    set x [expr {$x + double($px) / $dbu / [llength $pins]}]
    set y [expr {$y + double($py) / $dbu / [llength $pins]}]
  }
  return [list $x $y]
}

# Repeat a long branch whose far pins come near the slew limit with a buffer halfway along it, judged on the
# routed parasitics ahead of the other changes.
set repeater BUFx12_ASAP7_75t_L
set far_slew_ps 300.0
set groups {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
  if {[get_property $pin slew_max] <= $far_slew_ps} continue
  set driver [lindex [get_pins -quiet -of_objects [$pin net] -filter "direction == output"] 0]
  if {$driver eq {}} continue
  dict lappend groups [get_full_name [$pin net]] $pin
}
dict for {net pins} $groups {
  set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0]
  lassign [centroid [list $driver]] driver_x driver_y
  lassign [centroid $pins] load_x load_y
  set middle [list [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]]
  insert_buffer -net $net -load_pins $pins -buffer_cell $repeater -location $middle -buffer_name slew_eco
  puts [format "eco: %s, %d pins over %.0f ps, one buffer halfway" $net [llength $pins] $far_slew_ps]
}

# Drive register clock pins with a slow edge from a buffer beside them. Sign-off allows 60 ps at TT; SS is held
# to 55 ps here, since the slow edges come from long wires, which are alike at every corner.
set stream_pins [stream_clock_pins]
set tree_buffer BUFx12_ASAP7_75t_SL
set clock_slew_ps 55.0
set groups {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == CLK"] {
  if {$pin ni $stream_pins && [get_property $pin slew_max] > $clock_slew_ps} {
    dict lappend groups [get_full_name [$pin net]] $pin
  }
}
dict for {net pins} $groups {
  insert_buffer -net $net -load_pins $pins -buffer_cell $tree_buffer -location [centroid $pins] -buffer_name clock_slew_eco
  puts [format "eco: %s, %d register clock pins over %.0f ps, one buffer" $net [llength $pins] $clock_slew_ps]
}

# Trim the stream delay buffers of the tree by flavour, exactly on these parasitics
stream_summary eco_start $stream_pins
trim_stream_buffers eco $stream_pins
stream_summary eco_trimmed $stream_pins

# Give the stream registers that share a leaf with other registers, and come early or with a slow edge, a delay
# buffer of their own, in LVT so that the trim after routing can move it either way
set stream_buffer BUFx12_ASAP7_75t_L
set groups {}
foreach pin $stream_pins {
  set driver [[lindex [get_pins -of_objects [$pin net] -filter "direction == output"] 0] instance]
  if {[string match stream_clock* [get_full_name $driver]]} continue
  if {[arrival $pin ss] < $stream_floor_ps || [get_property $pin slew_max] > $clock_slew_ps} {
    dict lappend groups [get_full_name [$pin net]] $pin
  }
}
dict for {net pins} $groups {
  set times [lmap pin $pins { arrival $pin ss }]
  insert_buffer -net $net -load_pins $pins -buffer_cell $stream_buffer -location [centroid $pins] -buffer_name stream_clock_eco
  puts [format "eco: %s, %d stream registers at %.1f to %.1f ps, one delay buffer" $net [llength $pins] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Repair slew and capacitance, then setup and hold at both corners
repair_design
repair_timing -setup -repair_tns 100 -max_passes 500
set hold_margin_ps 10
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 5
report_corners eco_repaired $corners

# Legalize only what the change added or resized, then route the nets that changed. New cells keep a site
# clear of their neighbours: one that abutted a flop took its D pin's last access point (DRT-1231).
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [footprint $inst]} {
    dict set changed $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -instances [get_cells [dict keys $changed]] -left 1 -right 1
detailed_placement
set_placement_padding -instances [get_cells [dict keys $changed]] -left 0 -right 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [footprint $inst]} {
    dict set changed $name 1
  }
}
check_placement -verbose

# Route every signal and clock net again on the updated guides. Rerouting only the changed nets, and then also
# every net within 2 um of a change (12,831 nets), stopped twice on DRT-1231 at pins of untouched flops
# (u_project.init_bias[72] D, u_param.u_depth_bias.entry[0][123] SE) and walked the whole block in every pass
# anyway; a route of all wires on kept guides is what run b6 completed with no violation.
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  dict set nets [$net getName] $net
}
puts "eco: [dict size $changed] cells added, resized or moved, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $out_dir/congestion_eco.rpt
detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1

# Fill, connect the supplies, save the stage and extract it
set fillers {}
foreach flavour $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect
require_supplies eco
save_stage 11_eco
extract_routed 11_eco
foreach corner $corners {
  read_spef -corner $corner $out_dir/11_eco.spef
}
report_corners eco $corners
stream_summary eco $stream_pins
