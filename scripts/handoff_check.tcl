# Hand-off check of the views
# Run: HANDOFF_STEP=layout|block|model [HANDOFF_MODE=func|shift] [HANDOFF_CORNER=ss|ff]
#      [HANDOFF_VIEWS=build/irb/views] [HANDOFF_OUT=build/irb/handoff] openroad -no_init -exit -threads 4 scripts/handoff_check.tcl
# The block step times the block's netlist and SPEF with its sign-off constraints and writes each port's slack;
# the model step times the late and early models in the NPU context of the integration notes and holds each
# port's slack to the block's.

set views_dir [expr {[info exists ::env(HANDOFF_VIEWS)] ? $::env(HANDOFF_VIEWS) : "build/irb/views"}]
set out_dir [expr {[info exists ::env(HANDOFF_OUT)] ? $::env(HANDOFF_OUT) : "build/irb/handoff"}]
set limits_file [expr {[info exists ::env(HANDOFF_LIMITS)] ? $::env(HANDOFF_LIMITS) : "signoff/irb.limits.toml"}]
set sources_file [expr {[info exists ::env(HANDOFF_SOURCES)] ? $::env(HANDOFF_SOURCES) : "signoff/irb.sources.toml"}]
set step [expr {[info exists ::env(HANDOFF_STEP)] ? $::env(HANDOFF_STEP) : "layout"}]
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : "ss"}]
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

set failures 0
proc judge {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS handoff $name: $detail"
  } else {
    puts "FAIL handoff $name: $detail"
    incr failures
  }
}
proc stop {name detail} {
  puts "FAIL handoff $name: $detail"
  exit 1
}
proc finish {label} {
  global failures
  if {$failures} {
    puts "handoff: $label, $failures failed"
    exit 1
  }
  puts "handoff: $label, every item passed"
  exit 0
}
proc read_text {path name} {
  if {![file readable $path]} { stop $name "cannot read $path" }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}
proc listed {items} {
  if {![llength $items]} { return "" }
  return " ([join [lrange $items 0 2] {, }][expr {[llength $items] > 3 ? {, ...} : {}}])"
}
proc um {value} {
  return [format %.3f [expr {double($value) / 1000}]]
}
proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} { lappend names "$name\[$i\]" }
  return $names
}

# Pin order of the interface (south, west to east) and of the plan (west, north to south)
set south_pins [concat ld_valid ld_ready [bits ld_data 128] [bits res_data 64] res_valid res_ready]
set load_count 130
set west_pins [list core_clk core_rst_n scan_en]
for {set i 0} {$i < 15} {incr i} { lappend west_pins "scan_in\[$i\]" "scan_out\[$i\]" }
lappend west_pins apb_pclk apb_presetn apb_psel apb_penable apb_pwrite {*}[bits apb_paddr 12] {*}[bits apb_pwdata 32] \
  {*}[bits apb_prdata 32] apb_pready apb_pslverr irq "scan_in\[15\]" "scan_out\[15\]"
set pin_layer {south M5 west M4}

# Power pins of the integration notes, in um
set strap_width 0.544
set strap_pitch 10.8
set strap_first {VSS 4.024 VDD 9.424}
set strap_count {VSS 23 VDD 22}

# NPU grid of the integration notes, offsets from the copies' south edge and the region's west edge
set m8_pitch 24.0
set m8_offset {VDD 6.0 VSS 18.0}
set m9_pitch 24.0
set m9_offset {VDD 6.0 VSS 18.0}
set npu_strap_width 1.0

# Arrangement of the integration notes: four copies in R0 in one row
set copies 4
set copy_step 259.2
set copy_origin {12.0 24.0}
set copy_gap_min 12.0
set origin_grid 0.048
set region_margin 12.0

if {$step eq "layout"} {
  # Read the kit's technology and the abstract
  set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  set lef $views_dir/irb_top.lef
  foreach file [list $tech_lef $lef] {
    if {![file readable $file]} { stop lef "cannot read $file" }
  }
  read_lef $tech_lef
  if {[catch {read_lef $lef} message]} { stop lef "read_lef $lef: $message" }
  set db [ord::get_db]
  set tech [ord::get_db_tech]
  set master [$db findMaster irb_top]
  if {$master eq "NULL"} { stop lef "$lef has no macro irb_top" }
  puts "handoff: read $lef"

  # Check the outline against the locked die area
  set limits [read_text $limits_file limits]
  if {![regexp {figure = "die_area_um2"\s*\nmin = ([0-9.]+)\s*\nmax = ([0-9.]+)} $limits -> area_min area_max]} {
    stop outline "no die_area_um2 goal in $limits_file"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set area [expr {double($width) * $height / 1e6}]
  judge [expr {$area >= $area_min && $area <= $area_max}] outline \
    [format "SIZE %s x %s um, %.1f um2 against the locked %s to %s um2" [um $width] [um $height] $area $area_min $area_max]
  set ratio [expr {double($width) / $height}]
  judge [expr {abs($ratio - 1.4) <= 0.001}] aspect [format "width over height %.4f against 1.4" $ratio]
  judge [expr {$width > $height}] orientation "long side [expr {$width > $height ? {south} : {west}}]"

  # Collect the pin shapes
  set shapes {}
  set power {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$mterm getSigType] in {POWER GROUND}} {
          dict lappend power $name $shape
        } else {
          dict lappend shapes $name $shape
        }
      }
    }
  }
  set expected [concat $south_pins $west_pins]
  set missing {}
  foreach name $expected {
    if {![dict exists $shapes $name]} { lappend missing $name }
  }
  set extra {}
  foreach name [dict keys $shapes] {
    if {$name ni $expected} { lappend extra $name }
  }
  judge [expr {![llength $missing] && ![llength $extra]}] pins \
    "[dict size $shapes] signal pins, [llength $missing] missing[listed $missing], [llength $extra] unexpected[listed $extra]"

  # Read the kit's track grids as offset and pitch in database units
  set tracks {}
  foreach line [split [read_text $platform_dir/openRoad/make_tracks.tcl tracks] "\n"] {
    if {[regexp {^make_tracks (\S+) -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)} $line -> layer x0 xp y0 yp]} {
      if {![dict exists $tracks $layer]} {
        dict set tracks $layer [lmap value [list $x0 $xp $y0 $yp] {expr {round($value * 1000)}}]
      }
    }
  }
  foreach layer {M4 M5} {
    if {![dict exists $tracks $layer]} { stop grid "no $layer tracks in the kit's make_tracks.tcl" }
  }

  # Check each edge's pins for layer, edge, track grid, order and pitch
  foreach edge {south west} {
    set names [expr {$edge eq "south" ? $south_pins : $west_pins}]
    set layer [dict get $pin_layer $edge]
    lassign [dict get $tracks $layer] x_offset x_pitch y_offset y_pitch
    set offset [expr {$edge eq "south" ? $x_offset : $y_offset}]
    set pitch [expr {$edge eq "south" ? $x_pitch : $y_pitch}]
    set wrong_layer {}
    set off_edge {}
    set off_grid {}
    set positions {}
    foreach name $names {
      if {![dict exists $shapes $name]} continue
      foreach shape [dict get $shapes $name] {
        lassign $shape shape_layer x0 y0 x1 y1
        if {$shape_layer ne $layer} { lappend wrong_layer "$name on $shape_layer" }
        if {($edge eq "south" && $y0 != 0) || ($edge eq "west" && $x0 != 0)} {
          lappend off_edge [format "%s at (%s, %s)" $name [um $x0] [um $y0]]
        }
        set centre [expr {$edge eq "south" ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
        if {($centre - $offset) % $pitch} { lappend off_grid "$name at [um $centre]" }
      }
      lappend positions $name $centre
    }
    judge [expr {![llength $wrong_layer]}] "$edge layer" "[llength $names] pins on $layer, [llength $wrong_layer] elsewhere[listed $wrong_layer]"
    judge [expr {![llength $off_edge]}] "$edge edge" "[llength $off_edge] pins off the $edge edge[listed $off_edge]"
    judge [expr {![llength $off_grid]}] "$edge grid" "[llength $off_grid] pin centres off the $layer tracks[listed $off_grid]"

    set sorted [lsort -stride 2 -index 1 -integer [expr {$edge eq "south" ? "-increasing" : "-decreasing"}] $positions]
    set order [dict keys $sorted]
    set first_wrong -1
    for {set i 0} {$i < [llength $names]} {incr i} {
      if {[lindex $order $i] ne [lindex $names $i]} {
        set first_wrong $i
        break
      }
    }
    judge [expr {$first_wrong < 0}] "$edge order" [expr {$first_wrong < 0 ? "[llength $names] pins in the specified order" : \
      "position $first_wrong holds [lindex $order $first_wrong], expected [lindex $names $first_wrong]"}]

    set groups [expr {$edge eq "south" ? [list [lrange $names 0 [expr {$load_count - 1}]] [lrange $names $load_count end]] : [list $names]}]
    foreach group $groups {
      set steps {}
      set previous {}
      foreach name $group {
        if {![dict exists $positions $name]} continue
        set position [dict get $positions $name]
        if {$previous ne ""} { lappend steps [expr {abs($position - $previous)}] }
        set previous $position
      }
      set steps [lsort -integer -unique $steps]
      judge [expr {[llength $steps] == 1}] "$edge pitch" "[lindex $group 0] to [lindex $group end] at [join [lmap s $steps {um $s}] {, }] um"
    }
  }

  # Check the obstructions: the whole die on M1 to M7, nothing above, no signal pin covered
  set obstructions {}
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set upper {}
  foreach layer {V7 M8 V8 M9 V9 Pad} {
    if {[dict exists $obstructions $layer]} { lappend upper "$layer obstruction" }
  }
  foreach {name list} [concat $shapes $power] {
    foreach shape $list {
      if {[lindex $shape 0] in {V7 M8 V8 M9 V9 Pad}} { lappend upper "$name on [lindex $shape 0]" }
    }
  }
  judge [expr {![llength $upper]}] "M8 and M9" "[llength $upper] shapes above M7[listed $upper]"
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $obstructions $layer]} {
      judge 0 "$layer obstruction" "none"
      continue
    }
    set x0 $width
    set y0 $height
    set x1 0
    set y1 0
    foreach rect [dict get $obstructions $layer] {
      lassign $rect left bottom right top
      set x0 [expr {min($x0, $left)}]
      set y0 [expr {min($y0, $bottom)}]
      set x1 [expr {max($x1, $right)}]
      set y1 [expr {max($y1, $top)}]
    }
    judge [expr {$x0 == 0 && $y0 == 0 && $x1 == $width && $y1 == $height}] "$layer obstruction" \
      "[llength [dict get $obstructions $layer]] rectangles over ([um $x0], [um $y0]) to ([um $x1], [um $y1]), die ([um $width], [um $height])"
  }
  set others {}
  foreach layer [dict keys $obstructions] {
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} { lappend others $layer }
  }
  if {[llength $others]} { puts "handoff: note, obstructions also on [join $others {, }]" }
  set covered {}
  foreach {name list} $shapes {
    foreach shape $list {
      lassign $shape layer x0 y0 x1 y1
      if {![dict exists $obstructions $layer]} continue
      foreach rect [dict get $obstructions $layer] {
        lassign $rect left bottom right top
        if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
          lappend covered $name
          break
        }
      }
    }
  }
  judge [expr {![llength $covered]}] "pin clearance" "[llength $covered] signal pins under an obstruction of their own layer[listed $covered]"

  # Check the supply pins: full-height M7 straps at the stated width, first position and pitch
  set power_straps {}
  foreach net {VSS VDD} {
    if {![dict exists $power $net]} {
      judge 0 "$net pins" "no $net pin"
      continue
    }
    set straps {}
    set wrong {}
    foreach shape [dict get $power $net] {
      lassign $shape layer x0 y0 x1 y1
      if {$layer ne "M7"} {
        lappend wrong "$layer shape"
        continue
      }
      if {$y0 == 0 && $y1 == $height} { lappend straps [list $x0 $x1] }
    }
    set straps [lsort -integer -index 0 -unique $straps]
    set centres [lmap strap $straps {expr {([lindex $strap 0] + [lindex $strap 1]) / 2}}]
    set widths [lsort -unique [lmap strap $straps {expr {[lindex $strap 1] - [lindex $strap 0]}}]]
    set expected_centres {}
    for {set k 0} {$k < [dict get $strap_count $net]} {incr k} {
      lappend expected_centres [expr {round(1000 * ([dict get $strap_first $net] + $k * $strap_pitch))}]
    }
    judge [expr {![llength $wrong]}] "$net layer" "[llength $straps] full-height straps on M7, [llength $wrong] shapes elsewhere"
    judge [expr {$widths eq [list [expr {round(1000 * $strap_width)}]]}] "$net width" "strap widths [join [lmap w $widths {um $w}] {, }] um"
    judge [expr {$centres eq $expected_centres}] "$net straps" \
      "[llength $centres] straps at [um [lindex $centres 0]] to [um [lindex $centres end]] um, expected [llength $expected_centres] at [dict get $strap_first $net] + $strap_pitch k um"
    dict set power_straps $net $straps
  }

  # Place four copies in an NPU region
  set dbu [$tech getDbUnitsPerMicron]
  set stride [expr {round($copy_step * $dbu)}]
  lassign [lmap value $copy_origin {expr {round($value * $dbu)}}] origin_x origin_y
  set margin [expr {round($region_margin * $dbu)}]
  set region_width [expr {$origin_x + ($copies - 1) * $stride + $width + $margin}]
  set region_height [expr {$origin_y + $height + $margin}]
  set chip [odb::dbChip_create $db $tech]
  set block [odb::dbBlock_create $chip npu_region]
  $block setDieArea [odb::new_Rect 0 0 $region_width $region_height]
  $block setCoreArea [odb::new_Rect 0 0 $region_width $region_height]
  set instances {}
  for {set i 0} {$i < $copies} {incr i} {
    set inst [odb::dbInst_create $block $master u_irb$i]
    $inst setOrient R0
    $inst setOrigin [expr {$origin_x + $i * $stride}] $origin_y
    $inst setPlacementStatus FIRM
    lappend instances $inst
  }
  source $platform_dir/openRoad/make_tracks.tcl
  puts [format "handoff: NPU region %s x %s um, %d copies in R0 at a step of %s um from (%s, %s)" \
    [um $region_width] [um $region_height] $copies $copy_step [um $origin_x] [um $origin_y]]

  # Check the origins, overlap, spacing and the region's edge
  set grid [expr {round($origin_grid * $dbu)}]
  set off {}
  foreach inst $instances {
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend off [$inst getName] }
  }
  judge [expr {![llength $off]}] "placement grid" "[llength $off] copies off the $origin_grid um origin grid[listed $off]"
  set overlaps {}
  set gap_min $region_width
  foreach a $instances {
    foreach b $instances {
      if {[$a getName] >= [$b getName]} continue
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
        lappend overlaps "[$a getName] and [$b getName]"
      }
      set gap_min [expr {min($gap_min, max([$box_b xMin] - [$box_a xMax], [$box_a xMin] - [$box_b xMax]))}]
    }
  }
  judge [expr {![llength $overlaps]}] overlap "[llength $overlaps] overlapping pairs[listed $overlaps]"
  judge [expr {$gap_min >= round($copy_gap_min * $dbu)}] spacing "[um $gap_min] um between copies, at least $copy_gap_min um"
  set outside {}
  foreach inst $instances {
    set box [$inst getBBox]
    if {[$box xMin] < $margin || [$box yMin] < $margin || [$box xMax] > $region_width || [$box yMax] > $region_height} { lappend outside [$inst getName] }
  }
  judge [expr {![llength $outside]}] region "[llength $outside] copies leave the region or its margin[listed $outside]"

  # Give each signal pin a net to the region's south edge: straight down from a south pin, and from a
  # west pin to its own column in the gap west of the copy, 1 um out and one M5 track apart
  set m5 [$tech findLayer M5]
  lassign [dict get $tracks M5] m5_offset m5_pitch
  set half_width [expr {round(0.012 * $dbu)}]
  set pin_length [expr {round(0.192 * $dbu)}]
  set off_track {}
  set nets {}
  foreach inst $instances {
    lassign [$inst getOrigin] x y
    set column 0
    foreach name [concat $south_pins $west_pins] {
      set mterm [$master findMTerm $name]
      if {$mterm eq "NULL"} continue
      set iterm [$inst getITerm $mterm]
      set net [odb::dbNet_create $block "[$inst getName]_$name"]
      $iterm connect $net
      lappend nets $net
      lassign [lindex [dict get $shapes $name] 0] layer x0 y0 x1 y1
      set track_grid [$block findTrackGrid [$tech findLayer $layer]]
      if {$layer eq "M5"} {
        set centre [expr {$x + ($x0 + $x1) / 2}]
        set found [lsearch -sorted -integer [$track_grid getGridX] $centre]
      } else {
        set centre [expr {$y + ($y0 + $y1) / 2}]
        set found [lsearch -sorted -integer [$track_grid getGridY] $centre]
      }
      if {$found < 0} { lappend off_track "[$inst getName]/$name" }
      if {$y0 == 0} {
        set column_x [expr {$x + ($x0 + $x1) / 2}]
      } else {
        incr column
        set column_x [expr {$x - $dbu - $column * $m5_pitch}]
        set column_x [expr {$column_x - ($column_x - $m5_offset) % $m5_pitch}]
      }
      set bterm [odb::dbBTerm_create $net "[$inst getName]_${name}_out"]
      $bterm setIoType INOUT
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m5 [expr {$column_x - $half_width}] 0 [expr {$column_x + $half_width}] $pin_length
      $bpin setPlacementStatus FIRM
    }
  }
  judge [expr {![llength $off_track]}] "region tracks" "[llength $off_track] of [llength $nets] pins off the region's tracks[listed $off_track]"

  # Route every net on M2 to M7; a pin that the router cannot reach cleanly leaves a marker or no wire
  set markers_file $out_dir/npu_region_drc.rpt
  file delete $markers_file
  set_routing_layers -signal M2-M7
  if {[catch {
    global_route
    detailed_route -output_drc $markers_file -verbose 0
  } message]} {
    judge 0 "pin reach" "the router stopped: $message"
  } else {
    set markers [llength [regexp -all -inline -line {^violation type} [read_text $markers_file drc]]]
    set unrouted {}
    foreach net $nets {
      if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
    judge [expr {!$markers && ![llength $unrouted]}] "pin reach" \
      "[llength $nets] pins routed to the region's south edge, [llength $unrouted] without a wire[listed $unrouted], $markers rule markers (see [file tail $markers_file])"
  }

  # Draw the NPU grid: M8 east-west and M9 north-south, each net at its pitch and offset
  set half [expr {round($npu_strap_width * $dbu / 2)}]
  foreach net_name {VDD VSS} {
    set net [odb::dbNet_create $block $net_name]
    $net setSpecial
    $net setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    set swire [odb::dbSWire_create $net ROUTED]
    set m8_step [expr {round($m8_pitch * $dbu)}]
    for {set y [expr {$origin_y + round([dict get $m8_offset $net_name] * $dbu)}]} {$y + $half <= $region_height} {incr y $m8_step} {
      odb::dbSBox_create $swire [$tech findLayer M8] 0 [expr {$y - $half}] $region_width [expr {$y + $half}] STRIPE
    }
    set m9_step [expr {round($m9_pitch * $dbu)}]
    for {set x [expr {round([dict get $m9_offset $net_name] * $dbu)}]} {$x + $half <= $region_width} {incr x $m9_step} {
      odb::dbSBox_create $swire [$tech findLayer M9] [expr {$x - $half}] 0 [expr {$x + $half}] $region_height STRIPE
    }
    foreach inst $instances {
      [$inst findITerm $net_name] connect $net
    }
  }

  # Read the feed points that the block's IR analysis assumes, in block coordinates
  set sources {}
  set text [read_text $sources_file sources]
  foreach net_name {VDD VSS} {
    if {![regexp "\n$net_name = (\[^\n\]*)" $text -> points]} { stop sources "no $net_name feed points in $sources_file" }
    foreach {whole x y} [regexp -all -inline {\["M7", ([0-9.]+), ([0-9.]+)\]} $points] {
      lappend sources [list $net_name [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    }
  }
  set sources [lsort $sources]

  # Compare the crossings of M8 with each copy's M7 pins of the same net with those feed points
  foreach inst $instances {
    lassign [$inst getOrigin] x y
    set crossings {}
    set uncrossed 0
    foreach net_name [dict keys $power_straps] {
      set m8 {}
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {[[$box getTechLayer] getName] eq "M8"} { lappend m8 [expr {([$box yMin] + [$box yMax]) / 2}] }
        }
      }
      foreach strap [dict get $power_straps $net_name] {
        lassign $strap x0 x1
        set hits 0
        foreach centre $m8 {
          if {$centre > $y && $centre < $y + $height} {
            lappend crossings [list $net_name [expr {($x0 + $x1) / 2}] [expr {$centre - $y}]]
            incr hits
          }
        }
        if {!$hits} { incr uncrossed }
      }
    }
    set crossings [lsort $crossings]
    set missing 0
    foreach point $sources {
      if {$point ni $crossings} { incr missing }
    }
    set extra 0
    foreach point $crossings {
      if {$point ni $sources} { incr extra }
    }
    judge [expr {!$uncrossed && [llength $crossings]}] "[$inst getName] M8 crossings" "[llength $crossings] crossings, $uncrossed M7 straps without one"
    judge [expr {!$missing && !$extra}] "[$inst getName] feed points" \
      "[llength $sources] feed points in [file tail $sources_file], $missing not at an M8 crossing, $extra crossings not among them"
  }
  write_db $out_dir/npu_region.odb
  puts "handoff: wrote $out_dir/npu_region.odb"
  finish "layout of $lef"
}

# Bounds on the model's slack against the block's own at each port, in ps: at most this much above it
# (optimistic) and at most this much below it (pessimistic)
set above_max 2.0
set below_max 15.0

if {$corner ni {ss ff}} { stop timing "HANDOFF_CORNER must be ss or ff" }
if {$mode ni {func shift}} { stop timing "HANDOFF_MODE must be func or shift" }
set label "[string toupper $corner] $mode"
set block_file $out_dir/block_${mode}_$corner.txt

# Port groups for the summaries: each port bit belongs to the first group whose pattern matches
set port_groups {
  stream_in {ld_valid ld_data[*] res_ready}
  stream_out {ld_ready res_valid res_data[*]}
  apb_in {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
  apb_out {apb_prdata[*] apb_pready apb_pslverr irq}
  reset {core_rst_n apb_presetn}
  scan_in {scan_en scan_in[*]}
  scan_out {scan_out[*]}
}
proc port_group {name} {
  global port_groups
  regsub {\[\d+\]$} $name {[*]} pattern
  foreach {group patterns} $port_groups {
    if {$name in $patterns || $pattern in $patterns} { return $group }
  }
  return other
}

# Worst setup and hold slack at every port bit in ps, "-" where no path is timed: {port {setup hold}}
proc port_slacks {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set slacks {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {VDD VSS}} continue
    set pin [sta::get_port_pin_error port $port]
    if {[sta::is_clock_src $pin]} continue
    set values {}
    set side_flag [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      set worst ""
      foreach path_end [find_timing_paths $side_flag $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {[$path_end is_unconstrained]} continue
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      lappend values [expr {$worst eq "" ? "-" : [format %.2f $worst]}]
    }
    dict set slacks $name $values
  }
  return $slacks
}

if {$step eq "block"} {
  # Time the block's netlist and SPEF with its own sign-off constraints of the mode
  file delete $block_file
  source flow/settings.tcl
  source flow/corners.tcl
  set spef $views_dir/irb_top_$corner.spef
  set sdc $views_dir/irb_top_$mode.sdc
  foreach file [list $views_dir/irb_top.v $spef $sdc] {
    if {![file readable $file]} { stop "block $label" "cannot read $file" }
  }
  read_corners $corner
  read_verilog $views_dir/irb_top.v
  link_design irb_top
  set ::clock_tree_built 1
  read_spef $spef
  if {[catch {read_sdc $sdc} message]} { stop "block $label" "read_sdc: $message" }
  read_spef $spef
  # The clocks share no period and every path between them is bounded by an exception
  suppress_message STA 1010
  set slacks [port_slacks]
  set handle [open $block_file w]
  set timed 0
  dict for {name values} $slacks {
    puts $handle "$name [join $values { }]"
    if {[lindex $values 0] ne "-" || [lindex $values 1] ne "-"} { incr timed }
  }
  close $handle
  puts "handoff: block at $label, [dict size $slacks] ports, $timed with a timed path; wrote $block_file"
  exit 0
}

if {$step ne "model"} { stop step "HANDOFF_STEP must be layout, block or model" }

set csv $out_dir/ports_${mode}_$corner.csv
file delete $csv

# Read the kit's port driver, and the late and the early model at one corner, as the integration notes say
set driver_lib [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_[string toupper $corner]_nldm_*.lib*]
if {[llength $driver_lib] != 1} { stop "model $label" "no single INVBUF LVT [string toupper $corner] library in the kit" }
read_liberty [lindex $driver_lib 0]
foreach {kind flag} {late -max early -min} {
  set library $views_dir/irb_top_${mode}_${corner}_$kind.lib
  if {![file readable $library]} { stop "model $label" "cannot read $library" }
  if {[catch {read_liberty $flag $library} message]} { stop "model $label" "read_liberty $flag $library: $message" }
  puts "handoff: read $library with $flag"
}
set cells [get_lib_cells -quiet */irb_top]
if {[llength $cells] != 2} { stop "model $label" "found [llength $cells] cells irb_top in the late and early models, not 2" }

# Wrap one instance in a top whose ports carry the block's pins
source flow/timing_model.tcl
set wrapper_file $out_dir/irb_slot_${mode}_$corner.v
::irb_model::write_wrapper [lindex $cells 0] irb_slot u_irb $wrapper_file
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
if {[catch {read_lef $views_dir/irb_top.lef} message]} { stop "model $label" "read_lef: $message" }
read_verilog $wrapper_file
if {[catch {link_design irb_slot} message]} { stop "model $label" "link_design: $message" }

# The reference registers' early and late insertion, from the clock report beside the models
set report [read_text $views_dir/irb_top_${mode}_${corner}_clock.rpt "model $label"]
foreach clock {core_clk apb_pclk} {
  if {![regexp "\nreference $clock +(\\S+) +(\\S+) " $report -> early($clock) late($clock)]} {
    stop "model $label" "no reference line for $clock in the clock report"
  }
  puts [format "handoff: %s reference register's insertion from the pin, early %.2f ps, late %.2f ps" $clock $early($clock) $late($clock)]
}

# The NPU context: the specification's clocks and margins at the block's pins, the specified BUFx2 driving
# every input (clocks too) and 4 fF on every output, the NPU's own 5% variation on its cells and none on the
# model, whose arcs carry the block's. Each port budget counts from the clock at the model's pin plus the
# reference register's insertion, late for -max and early for -min, as the block's constraints count it.
set_cmd_units -time ps -capacitance fF
set period [dict get {func {core_clk 889 apb_pclk 5000} shift {core_clk 4000 apb_pclk 4000}} $mode]
foreach clock {core_clk apb_pclk} {
  create_clock -name $clock -period [dict get $period $clock] [get_ports $clock]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
if {$mode eq "func"} { set_case_analysis 0 [get_ports scan_en] }
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
set model [get_cells u_irb]
foreach type {-cell_delay -cell_check} {
  set_timing_derate $type -early 1.0 $model
  set_timing_derate $type -late 1.0 $model
}
if {$mode eq "func"} {
  set budgets {
    in core_clk 400 {ld_valid ld_data[*] res_ready core_rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}
    out core_clk 355 {ld_ready res_valid res_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}
    in apb_pclk 2000 {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
    out apb_pclk 2000 {apb_prdata[*] apb_pready apb_pslverr irq}
    in apb_pclk 400 {apb_presetn scan_in[15]}
    out apb_pclk 355 {scan_out[15]}
  }
  set reset_bound 889
} else {
  set budgets {
    in core_clk 2000 {ld_valid ld_data[*] res_ready core_rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}
    out core_clk 2000 {ld_ready res_valid res_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}
    in apb_pclk 2000 {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_presetn scan_in[15]}
    out apb_pclk 2000 {apb_prdata[*] apb_pready apb_pslverr irq scan_out[15]}
  }
  set reset_bound 4000
}
foreach {direction clock max patterns} $budgets {
  set ports [get_ports $patterns]
  set reference [get_pins u_irb/$clock]
  if {$direction eq "in"} {
    set_input_delay -clock $clock -reference_pin $reference -max [expr {$late($clock) + $max}] $ports
    set_input_delay -clock $clock -reference_pin $reference -min $early($clock) $ports
  } else {
    set_output_delay -clock $clock -reference_pin $reference -max [expr {$max - $late($clock)}] $ports
    set_output_delay -clock $clock -reference_pin $reference -min [expr {-$early($clock)}] $ports
  }
}
if {$mode eq "shift"} {
  set reference [get_pins u_irb/apb_pclk]
  set_input_delay -clock apb_pclk -reference_pin $reference -max [expr {$late(apb_pclk) + 2000}] -add_delay [get_ports scan_en]
  set_input_delay -clock apb_pclk -reference_pin $reference -min $early(apb_pclk) -add_delay [get_ports scan_en]
  set_max_delay 4000 -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks apb_pclk]
  set_max_delay 4000 -ignore_clock_latency -from [get_clocks apb_pclk] -through [get_ports scan_en] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks apb_pclk]
  set_false_path -hold -from [get_clocks apb_pclk] -through [get_ports scan_en] -to [get_clocks core_clk]
}
set resets [get_ports {core_rst_n apb_presetn}]
set_max_delay $reset_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
suppress_message STA 1010

# Hold each port to the block's own slack
set block {}
if {[file readable $block_file]} {
  foreach line [split [string trim [read_text $block_file block]] "\n"] {
    dict set block [lindex $line 0] [lrange $line 1 2]
  }
}
if {![dict size $block]} { stop "model $label" "no block slacks in $block_file to compare with" }
set model_slacks [port_slacks]
set handle [open $csv w]
puts $handle "mode,corner,port,group,check,model_ps,block_ps,model_minus_block_ps,judged"
set only_model {}
set only_block {}
set above {}
set below {}
set failing {}
set stats {}
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $block] [dict keys $model_slacks]]]] {
  if {![dict exists $block $name]} { lappend only_model "$name (no block figure)"; continue }
  if {![dict exists $model_slacks $name]} { lappend only_block "$name (not a model pin)"; continue }
  set group [port_group $name]
  foreach check {setup hold} index {0 1} {
    set own [lindex [dict get $block $name] $index]
    set value [lindex [dict get $model_slacks $name] $index]
    if {$own eq "-" && $value eq "-"} continue
    if {$own eq "-"} { lappend only_model "$name $check"; continue }
    if {$value eq "-"} { lappend only_block "$name $check"; continue }
    set difference [expr {$value - $own}]
    set judged [expr {!($check eq "setup" && $corner eq "ff")}]
    puts $handle [format "%s,%s,%s,%s,%s,%.2f,%.2f,%+.2f,%s" $mode $corner $name $group $check $value $own $difference [expr {$judged ? "yes" : "no"}]]
    dict lappend stats [list $group $check] [list $difference $name]
    if {!$judged} continue
    if {$difference > $above_max} { lappend above [format "%s %s %+.2f ps" $name $check $difference] }
    if {$difference < -$below_max} { lappend below [format "%s %s %+.2f ps" $name $check $difference] }
    if {$value < 0} { lappend failing [format "%s %s %.2f ps" $name $check $value] }
  }
}
close $handle

# Summaries by group: ports, worst and mean model minus block, and the port of the worst
dict for {key values} $stats {
  lassign $key group check
  set differences [lmap value $values {lindex $value 0}]
  set worst [lindex [lsort -real -decreasing -index 0 $values] 0]
  set low [lindex [lsort -real -increasing -index 0 $values] 0]
  puts [format "handoff: model %s %-10s %-5s %4d ports, model minus block %+.2f to %+.2f ps (mean %+.2f), highest at %s" \
    $label $group $check [llength $values] [lindex $low 0] [lindex $worst 0] \
    [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}] [lindex $worst 1]]
}
judge [expr {![llength $only_model] && ![llength $only_block]}] "model $label paths" \
  "[dict size $block] ports; [llength $only_model] timed only in the model[listed $only_model], [llength $only_block] timed only in the block[listed $only_block]"
judge [expr {![llength $above]}] "model $label optimism" "[llength $above] port checks more than $above_max ps above the block's slack[listed $above]"
judge [expr {![llength $below]}] "model $label pessimism" "[llength $below] port checks more than $below_max ps below the block's slack[listed $below]"
judge [expr {![llength $failing]}] "model $label slack" "[llength $failing] judged port checks with negative slack in the NPU context[listed $failing]"
puts "handoff: wrote $csv"
finish "$label models"
