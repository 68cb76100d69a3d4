# Floorplan
source flow/common.tcl
source flow/scan.tcl

# Read the netlist
read_kit
read_verilog $out_dir/synth.v
link_design $top
read_sdc $sdc_file
require_constrained floorplan

# Swap in scan flops before measuring, since the outline counts them
swap_scan_flops

# Measure cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 8} { error "floorplan: expected 8 macros, found [llength $macros]" }
puts [format "floorplan: cells %.1f um2 (%d instances), macros %.1f um2" $cell_area [expr {[llength [$block getInsts]] - 8}] $macro_area]

# Find each macro of the row by its instance name
proc find_macro {name} {
  global macros
  set found {}
  foreach inst $macros {
    if {[regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "floorplan: [llength $found] macros match $name" }
  return [lindex $found 0]
}

# Fixed outline: core from RTL freeze, die at 1.4:1
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set track [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the macro row, pairs facing their shared channel
set row_width 0.0
foreach {name orient} $macro_row {
  set row_width [expr {$row_width + double([[[find_macro $name] getMaster] getWidth]) / $dbu}]
}
# Channels in whole tracks, so that the row's snaps onto the tracks never push its east end out of the core
set channel [expr {$track * floor(($core_width - $row_width - 2 * $macro_end_gap) / 4 / $track)}]
if {$channel < $channel_min} {
  error [format "floorplan: channels of %.2f um are under %.1f um; the macro row no longer fits" $channel $channel_min]
}
set core_top [expr {$core_margin_y + $core_height}]
set x [expr {$core_margin_x + $macro_end_gap}]
set previous_end 0
set index 0
foreach {name orient} $macro_row {
  set inst [find_macro $name]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set y [expr {$track * floor(($core_top - $height) / $track)}]

  # Snap onto the tracks, stepping east if the snap lands on the previous macro
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -allow_overlap
  while {[[$inst getBBox] xMin] < $previous_end} {
    set x [expr {$x + $track}]
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -allow_overlap
  }
  set previous_end [[$inst getBBox] xMax]
  set x [expr {double($previous_end) / $dbu + ($index % 2 == 0 ? $channel : 0)}]
  incr index
}

# Cut rows around the macros and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set master [$inst getMaster]
    set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# Stop when the netlist no longer fits the frozen core at its utilization
set utilization [expr {($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]
if {abs($utilization - $core_utilization) >= 0.005} {
  error [format "floorplan: utilization %.2f%% misses %.0f%% in the frozen core" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}
puts [format "floorplan: die %.3f x %.3f um (%.1f um2, %.3f:1), core %.3f x %.3f um, utilization %.2f%%, channels %.3f um" \
  $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] \
  $core_width $core_height [expr {100 * $utilization}] $channel]

# Stop on an illegal macro
require_legal_macros floorplan

# Keep the pin channels mostly for routing and the buffers that the macro pins need
set channel_blockages 0
foreach {left orient_left right orient_right} $macro_row {
  set box_left [[find_macro $left] getBBox]
  set box_right [[find_macro $right] getBBox]
  set x1 [expr {double([$box_left xMax]) / $dbu + $macro_halo}]
  set x2 [expr {double([$box_right xMin]) / $dbu - $macro_halo}]
  set y1 [expr {double(max([$box_left yMin], [$box_right yMin])) / $dbu}]
  set y2 [expr {$core_margin_y + $core_height}]
  create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $channel_density
  incr channel_blockages
}
puts "floorplan: $channel_blockages channel blockages at $channel_density% density"

# Keep cells out of each macro's halo, where the rows are already cut
set core_box [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set x1 [expr {max([$box xMin] - $halo, [$core_box xMin])}]
  set y1 [expr {max([$box yMin] - $halo, [$core_box yMin])}]
  set x2 [expr {min([$box xMax] + $halo, [$core_box xMax])}]
  set y2 [expr {min([$box yMax] + $halo, [$core_box yMax])}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}
puts "floorplan: [llength $macros] halo blockages of $macro_halo um"

# Place pins by name on an even pitch
proc place_pin_row {names edge layer first step} {
  global die_width die_height
  set position $first
  foreach name $names {
    if {$edge eq "south"} {
      place_pin -pin_name $name -layer $layer -location [list $position 0] -pin_size {0.024 0.192} -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list 0 $position] -pin_size {0.192 0.024} -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

# Expand a bus into its bits, low bit first
proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} { lappend names "$name\[$i\]" }
  return $names
}

# South edge, load stream west and result stream east, in the crossbar's bit order
set load_pins [concat ld_valid ld_ready [bits ld_data 128]]
set result_pins [concat [bits res_data 64] res_valid res_ready]
set span [expr {$die_width - 2 * $pin_edge_margin}]
set south_pitch [expr {$track * floor($span / ([llength $load_pins] + [llength $result_pins] + 8) / $track)}]
place_pin_row $load_pins south $pin_layer_south $pin_edge_margin $south_pitch
set result_first [expr {$die_width - $pin_edge_margin - ([llength $result_pins] - 1) * $south_pitch}]
place_pin_row $result_pins south $pin_layer_south $result_first $south_pitch
puts [format "floorplan: south pins at %.3f um pitch, load from %.1f um, result from %.1f um" $south_pitch $pin_edge_margin $result_first]

# West edge below the macro row, core clock at the top of the logic band
set macro_bottom $core_top
foreach inst $macros {
  set macro_bottom [expr {min($macro_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
}
set scan_core {}
for {set i 0} {$i < $scan_chains} {incr i} {
  if {$i != $scan_apb_chain} { lappend scan_core "scan_in\[$i\]" "scan_out\[$i\]" }
}
set west_pins [concat core_clk core_rst_n scan_en $scan_core \
  apb_pclk apb_presetn apb_psel apb_penable apb_pwrite [bits apb_paddr 12] [bits apb_pwdata 32] \
  [bits apb_prdata 32] apb_pready apb_pslverr irq "scan_in\[$scan_apb_chain\]" "scan_out\[$scan_apb_chain\]"]
set west_top [expr {$macro_bottom - $macro_halo - 1.0}]
set west_pitch [expr {$track * floor(($west_top - $pin_edge_margin) / [llength $west_pins] / $track)}]
place_pin_row $west_pins west $pin_layer_west $west_top [expr {-$west_pitch}]
puts [format "floorplan: west pins at %.3f um pitch, core_clk at %.1f um, macro row from %.1f um" $west_pitch $west_top $macro_bottom]

# Stop on a pin left unplaced
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    puts "floorplan: pin [$bterm getName] is not placed"
    incr unplaced
  }
}
if {$unplaced} { error "floorplan: $unplaced pins are not placed" }

# Connect supplies of every cell and macro
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
require_supplies floorplan

save_stage 2_floorplan
