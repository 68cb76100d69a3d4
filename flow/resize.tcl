# Repair after global placement
source flow/common.tcl
open_stage $out_dir/4_place_global.odb
estimate_parasitics -placement

# Distribute scan_en over a two-level tree of leaf and branch buffers, each placed at its loads' centre.
# Left to repair_design, its 12,400 scan flop and clock gate loads became one chain of 30 repeaters, which
# arrived 2.3 ns after the port at SS once routed and missed the shift budget by 470 ps (run m2).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc pin_location {pin} {
  global dbu
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
proc cluster {net pins columns rows cell name} {
  global core dbu
  set width [expr {double([$core dx]) / $dbu / $columns}]
  set height [expr {double([$core dy]) / $dbu / $rows}]
  set groups {}
  foreach pin $pins {
    lassign [pin_location $pin] x y
    set column [expr {min($columns - 1, max(0, int(($x - [$core xMin] / $dbu) / $width)))}]
    set row [expr {min($rows - 1, max(0, int(($y - [$core yMin] / $dbu) / $height)))}]
    dict lappend groups [format %03d [expr {$row * $columns + $column}]] $pin
  }
  set buffers {}
  foreach key [lsort [dict keys $groups]] {
    set group [dict get $groups $key]
    set x 0.0
    set y 0.0
    foreach pin $group {
      lassign [pin_location $pin] px py
      set x [expr {$x + $px / [llength $group]}]
      set y [expr {$y + $py / [llength $group]}]
    }
    set buffer [insert_buffer -net $net -load_pins $group -buffer_cell $cell -location [list $x $y] -buffer_name $name]
    lappend buffers [get_pins -of_objects [get_cells [get_full_name $buffer]] -filter "direction == input"]
  }
  return $buffers
}
set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $port_loads] != 1} { error "resize: scan_en drives [llength $port_loads] pins, not its one port buffer" }
set port_buffer [[lindex $port_loads 0] getInst]
set scan_net [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells [$port_buffer getName]] -filter "direction == output"]]]
set loads [get_pins -of_objects [get_nets $scan_net] -filter "direction == input"]
set leaves [cluster $scan_net $loads 16 12 BUFx12f_ASAP7_75t_R scan_enable_leaf]
set branches [cluster $scan_net $leaves 4 3 BUFx12f_ASAP7_75t_R scan_enable_branch]
puts "resize: scan_en reaches [llength $loads] pins through [llength $leaves] leaf and [llength $branches] branch buffers"

# Fix slew, capacitance, fanout and long wires
# Under its case analysis scan_en would keep all of its 12,000 loads on one net, so free it for this step.
# Repair to 70% of the slew limit: long branches that met the limit on this estimate came out over it once
# routed (the scan enable of u_load's clock gate at 365 ps in run e2).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30 -verbose
set_case_analysis 0 [get_ports scan_en]

# Repair setup at the slow corner, derates and uncertainty included
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose

global_connect
require_supplies resize
save_stage 5_resize
