# Repair after global placement
source flow/common.tcl
source flow/electrical.tcl
open_stage $out_dir/4_place_global.odb
estimate_parasitics -placement

# Distribute scan_en over a tree of leaf, branch and trunk buffers, each placed at its loads' centre.
# Left to repair_design, its 12,400 scan flop and clock gate loads became one chain of 30 repeaters, which
# arrived 2.3 ns after the port at SS once routed and missed the shift budget by 470 ps (run m2). Leaves cut
# from a fixed 16 by 12 grid (runs r8, r9) drove 87 loads on average, and more where registers crowd; once
# routed, 38 of their loads came to 340.9 ps at SS, over the kit's 320 ps (sign-off run s5). Each group is now
# bounded in its loads and in the half-perimeter of its loads' box, in um; the plan, section Scan shift
# timing, gives the numbers behind the bounds.
set scan_leaf_loads 40
set scan_leaf_span_um 24
set scan_branch_loads 16
set scan_branch_span_um 60
set scan_trunk_loads 6
set scan_trunk_span_um 120
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc pin_location {pin} {
  global dbu
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Split {pin x y} items into groups of at most max_count items whose box has a half-perimeter of at most
# max_span um. A group over either bound is cut across its longer side, into two parts sized for the number
# of groups its count needs, so that groups come out near the bound rather than at half of it. The sort is
# stable, so the same placement gives the same groups.
proc partition {items max_count max_span} {
  set groups {}
  set todo [list $items]
  while {[llength $todo]} {
    set todo [lassign $todo group]
    set xs [lmap item $group { lindex $item 1 }]
    set ys [lmap item $group { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $group]
    if {$count <= $max_count && $width + $height <= $max_span} {
      lappend groups $group
      continue
    }
    if {$count < 2} { error "resize: cannot split a group of $count pins" }
    set parts [expr {max(2, ($count + $max_count - 1) / $max_count)}]
    set cut [expr {$count * ($parts / 2) / $parts}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $group]
    lappend todo [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]
  }
  return $groups
}

# Put one buffer at the centre of each group of the net's loads; return the buffers' input pins
proc cluster {net pins max_count max_span cell name} {
  set items [lmap pin $pins { list $pin {*}[pin_location $pin] }]
  set buffers {}
  set counts {}
  set spans {}
  foreach group [partition $items $max_count $max_span] {
    set xs [lmap item $group { lindex $item 1 }]
    set ys [lmap item $group { lindex $item 2 }]
    set count [llength $group]
    set x [expr {[tcl::mathfunc::sum {*}$xs] / $count}]
    set y [expr {[tcl::mathfunc::sum {*}$ys] / $count}]
    lappend counts $count
    lappend spans [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set buffer [insert_buffer -net $net -load_pins [lmap item $group { lindex $item 0 }] -buffer_cell $cell \
      -location [list $x $y] -buffer_name $name]
    lappend buffers [get_pins -of_objects [get_cells [get_full_name $buffer]] -filter "direction == input"]
  }
  puts [format "resize: %s, %d buffers for %d loads, %d to %d loads each (mean %.1f), box half-perimeter up to %.1f um" \
    $name [llength $buffers] [llength $pins] [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] \
    [expr {double([llength $pins]) / [llength $buffers]}] [tcl::mathfunc::max {*}$spans]]
  return $buffers
}
proc tcl::mathfunc::sum {args} {
  set total 0.0
  foreach value $args { set total [expr {$total + $value}] }
  return $total
}
set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $port_loads] != 1} { error "resize: scan_en drives [llength $port_loads] pins, not its one port buffer" }
set port_buffer [[lindex $port_loads 0] getInst]
set scan_net [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells [$port_buffer getName]] -filter "direction == output"]]]
set loads [get_pins -of_objects [get_nets $scan_net] -filter "direction == input"]
set leaves [cluster $scan_net $loads $scan_leaf_loads $scan_leaf_span_um BUFx12f_ASAP7_75t_R scan_enable_leaf]
set branches [cluster $scan_net $leaves $scan_branch_loads $scan_branch_span_um BUFx12f_ASAP7_75t_R scan_enable_branch]
set trunks [cluster $scan_net $branches $scan_trunk_loads $scan_trunk_span_um BUFx12f_ASAP7_75t_R scan_enable_trunk]
puts "resize: scan_en reaches [llength $loads] pins through [llength $leaves] leaf, [llength $branches] branch\
  and [llength $trunks] trunk buffers"

# Fix slew, capacitance, fanout and long wires
# Under its case analysis scan_en would keep all of its 12,000 loads on one net, so free it for this step.
# Repair to 70% of the slew limit: long branches that met the limit on this estimate came out over it once
# routed (the scan enable of u_load's clock gate at 365 ps in run e2).
unset_case_analysis [get_ports scan_en]
scan_enable_slew resize_tree $loads
repair_design -slew_margin 30 -verbose
scan_enable_slew resize_repaired $loads
set_case_analysis 0 [get_ports scan_en]

# Repair setup at the slow corner, derates and uncertainty included
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose

global_connect
require_supplies resize
save_stage 5_resize
