# Clock tree
source flow/common.tcl
source flow/corners.tcl
set corners {ss ff}
open_corners $::env(PLACED_ODB) $corners
require_constrained cts
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer the scan enable, whose case analysis in both modes hides its load from repair_design
if {[llength [get_pins -of_objects [get_nets scan_en]]] > 64} {
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -placement
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  puts "cts: scan_en now drives [llength [get_pins -of_objects [get_nets scan_en]]] pins"
}

# Take the macros' clock pins off the net, or the tree builder clocks them from a macro tree ahead of their registers
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL"} { error "cts: macro [$inst getName] has no clock" }
  lappend macro_pins $pin
  $pin disconnect
}
puts "cts: [llength $macro_pins] macro clock pins held off the tree"

# Build both trees on wide buffers, with clock wires estimated on M5
# SLVT clock buffers keep insertion under 350 ps; they are a few hundred of the cells.
set tree_buffer BUFx12_ASAP7_75t_SL
set root_buffer BUFx24_ASAP7_75t_SL
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffer -sink_clustering_enable \
  -sink_clustering_size 30 -sink_clustering_max_diameter 60 -repair_clock_nets

# Drive each clock port's wire from a buffer beside the pin, so the port's own weak driver sees no long wire
foreach port {core_clk apb_pclk} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {double([$box xMax]) / $dbu + 1.0}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  insert_buffer -net $port -buffer_cell $tree_buffer -location [list $x $y] -buffer_name ${port}_pin_buffer
}

# Output net of a cell
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Measure arrivals as sign-off does, midway between early and late, in ps
proc core_arrivals {corner} {
  estimate_parasitics -placement
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict set found $pin [expr {1e12 * [dict get $corners $corner]}]
  }
  return $found
}
proc macro_arrivals {corner} {
  global macro_pins
  set found {}
  foreach pin $macro_pins {
    set name "[[$pin getInst] getName]/clk"
    set vertex [lindex [[get_pins $name] vertices] 0]
    set times [dict get [::clock_arrival::at_vertex $vertex rise] core_clk]
    dict set found $name [expr {1e12 * [dict get $times $corner]}]
  }
  return $found
}
proc summary {stage arrivals} {
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "cts: %s, %d pins, min %.1f mean %.1f max %.1f ps" $stage [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
set_propagated_clock [all_clocks]
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

# Give the macros a branch of their own from the pin buffer: a trunk buffer at the top of the logic band and one
# buffer at the top of each shared channel, between the clock pins of the pair that faces it
proc find_macro_pin {name} {
  global macro_pins
  foreach pin $macro_pins {
    if {[regexp "(^|\[./\])${name}(\[./\]|\$)" [[$pin getInst] getName]]} { return $pin }
  }
  error "cts: no macro matches $name"
}
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  error "cts: [[$iterm getNet] getName] has no driver"
}
set pin_buffer_net [output_net [[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst]]
set band_top 1e9
foreach pin $macro_pins {
  $pin connect $pin_buffer_net
  set band_top [expr {min($band_top, [[[$pin getInst] getBBox] yMin])}]
}
set trunk_x [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2.0 / $dbu}]
set trunk_y [expr {double($band_top) / $dbu - 3.0}]
insert_buffer -net [$pin_buffer_net getName] -load_pins [lmap pin $macro_pins {sta_pin $pin}] -buffer_cell $tree_buffer \
  -location [list $trunk_x $trunk_y] -buffer_name macro_clock_trunk
set trunk_net [[lindex $macro_pins 0] getNet]
set branch_head [lindex [lmap iterm [[driver_of [lindex $macro_pins 0]] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0]
foreach {left left_orient right right_orient} $macro_row {
  set pair [list [find_macro_pin $left] [find_macro_pin $right]]
  set x 0.0
  set y 1e9
  foreach pin $pair {
    set box [$pin getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 4.0 / $dbu}]
    set y [expr {min($y, double([$box yMin]) / $dbu)}]
  }
  insert_buffer -net [$trunk_net getName] -load_pins [lmap pin $pair {sta_pin $pin}] -buffer_cell $tree_buffer \
    -location [list $x [expr {$y - 1.5}]] -buffer_name macro_clock_${left}_${right}
}

# Delay the branch at its head, beside the pin buffer, until the macros meet the registers' mean arrival
lassign [[driver_of $branch_head] getLocation] head_x head_y
set head_x [expr {double($head_x) / $dbu}]
set head_y [expr {double($head_y) / $dbu}]
for {set round 0} {$round < 4} {incr round} {
  set register_mean [mean [dict values [core_arrivals ss]]]
  set macro_mean [mean [dict values [macro_arrivals ss]]]
  set stages [expr {int(round(($register_mean - $macro_mean) / 22.0))}]
  puts [format "cts: macros at %.1f ps against registers at %.1f ps, %d stages to add" $macro_mean $register_mean $stages]
  if {$stages <= 0} break
  for {set i 0} {$i < $stages} {incr i} {
    insert_buffer -net [[$branch_head getNet] getName] -load_pins [sta_pin $branch_head] -buffer_cell $tree_buffer \
      -location [list $head_x [expr {$head_y + 1.0}]] -buffer_name macro_clock_delay
    set branch_head [lindex [lmap iterm [[driver_of $branch_head] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0]
  }
}

set arrivals [core_arrivals ss]
summary "core_clk registers at SS" $arrivals
set macro_times [macro_arrivals ss]
summary "macros at SS" $macro_times
dict for {name time} $macro_times { puts [format "cts: %s at %.1f ps" $name $time] }

# Find the stream port registers: ends of paths from the stream inputs, starts of paths to the stream outputs
set stream_pins {}
foreach pin [concat [get_fanout -from [get_ports {ld_valid ld_data[*] res_ready}] -endpoints_only -flat] \
  [get_fanin -to [get_ports {ld_ready res_valid res_data[*]}] -startpoints_only -flat]] {
  set inst [$pin instance]
  if {![string match SDF* [get_property $inst ref_name]]} continue
  set clock_pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
  if {[dict exists $arrivals $clock_pin]} { dict set stream_pins $clock_pin 1 }
}
set stream_pins [dict keys $stream_pins]
puts "cts: [llength $stream_pins] stream port registers"
summary "stream port registers at SS" [dict filter $arrivals script {pin time} { expr {$pin in $stream_pins} }]

# Raise the whole tree at its root, ahead of the pin buffer. The stream registers must sit above the stream-latency
# floor and within the port-skew bound over the mean register arrival; raising the mean by 14 ps widens that
# window from 17 ps to about 30 ps, more than one delay stage. The plan derives it.
set root_raise_ps 14.0
set register_mean [mean [dict values $arrivals]]
set root_stages 0
set pin_box [[$block findBTerm core_clk] getBBox]
while {$root_stages < 2 && [mean [dict values $arrivals]] < $register_mean + $root_raise_ps} {
  insert_buffer -net core_clk -buffer_cell $tree_buffer -buffer_name core_clk_root_delay \
    -location [list [expr {double([$pin_box xMax]) / $dbu + 0.5}] [expr {double([$pin_box yMin]) / $dbu}]]
  incr root_stages
  set arrivals [core_arrivals ss]
}
puts [format "cts: %d root stages raise the register mean from %.1f to %.1f ps" $root_stages $register_mean \
  [mean [dict values $arrivals]]]

# Clock the stream port registers in the middle of their window: delay each leaf's stream loads through a chain
# of buffers beside them, then choose the last buffer's size and flavour by the arrival it gives. The target is
# 20 ps above the middle of the routed window, since extracted arrivals come out that much under this estimate.
set stream_target 355.0
set stage_delay 24.0
set groups {}
dict for {pin time} $arrivals {
  if {$pin ni $stream_pins} continue
  dict lappend groups [get_full_name [$pin net]] $pin
}
set chains {}
dict for {net pins} $groups {
  set group_mean [mean [lmap pin $pins { dict get $arrivals $pin }]]
  set stages [expr {int(floor(($stream_target - $group_mean) / $stage_delay + 0.2))}]
  if {$stages < 1} {
    puts [format "cts: %s, %d stream registers at %.1f ps, no delay" $net [llength $pins] $group_mean]
    continue
  }
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] px py
    set x [expr {$x + double($px) / $dbu / [llength $pins]}]
    set y [expr {$y + double($py) / $dbu / [llength $pins]}]
  }
  for {set i 0} {$i < $stages} {incr i} {
    insert_buffer -net [get_full_name [[lindex $pins 0] net]] -load_pins $pins -buffer_cell $tree_buffer \
      -location [list $x $y] -buffer_name stream_clock_delay
  }
  set last [[lindex [get_pins -of_objects [[lindex $pins 0] net] -filter "direction == output"] 0] instance]
  dict set chains $net [list [sta::sta_to_db_inst $last] $pins]
}
puts "cts: [dict size $chains] stream leaf nets delayed"

# Try every size and flavour of the last buffer on all chains at once, since the chains don't load each other
set options {}
foreach size {BUFx12_ASAP7_75t BUFx6f_ASAP7_75t BUFx4f_ASAP7_75t} {
  foreach flavour {SL L R} { lappend options ${size}_$flavour }
}
set best {}
foreach option $options {
  set master [[ord::get_db] findMaster $option]
  dict for {net chain} $chains { [lindex $chain 0] swapMaster $master }
  set arrivals [core_arrivals ss]
  dict for {net chain} $chains {
    set miss [expr {abs([mean [lmap pin [lindex $chain 1] { dict get $arrivals $pin }]] - $stream_target)}]
    if {![dict exists $best $net] || $miss < [lindex [dict get $best $net] 1]} { dict set best $net [list $option $miss] }
  }
}
dict for {net chain} $chains {
  lassign [dict get $best $net] option miss
  [lindex $chain 0] swapMaster [[ord::get_db] findMaster $option]
  puts [format "cts: %s, %d stream registers, last delay buffer %s, %.1f ps from the target" $net \
    [llength [lindex $chain 1]] $option $miss]
}
set arrivals [core_arrivals ss]
summary "stream port registers at SS" [dict filter $arrivals script {pin time} { expr {$pin in $stream_pins} }]
summary "core_clk registers at SS" $arrivals
summary "macros at SS" [macro_arrivals ss]

# Legalize the new clock buffers
detailed_placement
estimate_parasitics -placement

# Time the tree as built: port budgets now follow the mean arrival at the registers
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_corners cts_built $corners

# Repair setup, then hold with a margin, at both corners
set hold_margin_ps 10
repair_timing -setup -repair_tns 100 -max_passes 1000 -verbose
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 20 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners cts_repaired $corners
summary "core_clk registers at SS after repair" [core_arrivals ss]
summary "macros at SS after repair" [macro_arrivals ss]

# Report and save
set report $out_dir/cts_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_design_area
global_connect
require_supplies cts
save_stage 7_cts
