# Floorplan and scan check
# Run: FLOORPLAN_ODB=... PLACED_ODB=... openroad -no_init -exit scripts/check_floorplan.tcl
source flow/settings.tcl
source flow/scan.tcl

set failures 0
proc verdict {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Read both databases
foreach var {FLOORPLAN_ODB PLACED_ODB} {
  if {![info exists ::env($var)] || ![file exists $::env($var)]} {
    puts "FAIL inputs: $var is not set or missing"
    exit 1
  }
}
puts "check: floorplan $::env(FLOORPLAN_ODB)"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
puts "check: placed $::env(PLACED_ODB)"
read_db $::env(PLACED_ODB)

set placed [ord::get_db_block]
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { global dbu; return [expr {double($value) / $dbu}] }

# Macros of the row, west to east
proc row_macros {block} {
  global macro_row
  set found {}
  foreach {name orient} $macro_row {
    set match {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} { lappend match $inst }
    }
    if {[llength $match] != 1} { return {} }
    lappend found $name $orient [lindex $match 0]
  }
  return $found
}

# Utilization from the scan netlist at the floorplan
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set used 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { incr macro_count }
}
set utilization [expr {$used / ($core_width * $core_height)}]
verdict [expr {abs($utilization - $core_utilization) < 0.005}] utilization \
  [format "%.2f%% of a %.1f x %.1f um core, target %.0f%%" [expr {100 * $utilization}] $core_width $core_height [expr {100 * $core_utilization}]]
verdict [expr {abs($core_width / $core_height - $core_aspect) < 0.01}] core_outline \
  [format "core %.3f x %.3f um, aspect %.3f, long side south" $core_width $core_height [expr {$core_width / $core_height}]]

# The die is the outline that the NPU places: 1.4:1 on the site grid, long side south
set die_box [$block getDieArea]
set die_width [um [$die_box dx]]
set die_height [um [$die_box dy]]
verdict [expr {abs($die_width / $die_height - $core_aspect) < 0.001}] die_outline \
  [format "die %.3f x %.3f um (%.1f um2), aspect %.4f, long side south" $die_width $die_height \
    [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]

# Macro row: names, orientation, north edge, order and channels
set row [row_macros $block]
verdict [expr {[llength $row] == 24 && $macro_count == 8}] macro_names "[expr {[llength $row] / 3}] of 8 row macros found by name, $macro_count macros in the design"
if {[llength $row] == 24} {
  set problems {}
  set previous_x -1
  set edges {}
  foreach {name orient inst} $row {
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} { lappend problems "$name is [$inst getOrient], not $orient" }
    if {abs([um [$box yMax]] - [um [$core yMax]]) > 0.1} { lappend problems "$name is not on the north edge" }
    if {[$box xMin] <= $previous_x} { lappend problems "$name is out of order" }
    set previous_x [$box xMin]
    lappend edges [um [$box xMin]] [um [$box xMax]]
  }
  verdict [expr {[llength $problems] == 0}] macro_row [expr {[llength $problems] ? [join $problems "; "] : "one row on the north edge, west to east, orientations as planned"}]
  set channels {}
  set backs {}
  for {set pair 0} {$pair < 4} {incr pair} {
    lappend channels [format %.3f [expr {[lindex $edges [expr {4 * $pair + 2}]] - [lindex $edges [expr {4 * $pair + 1}]]}]]
    if {$pair < 3} {
      lappend backs [format %.3f [expr {[lindex $edges [expr {4 * $pair + 4}]] - [lindex $edges [expr {4 * $pair + 3}]]}]]
    }
  }
  set least [tcl::mathfunc::min {*}$channels]
  set most [tcl::mathfunc::max {*}$channels]
  verdict [expr {$least >= $channel_min && $most - $least < 0.2}] channels "widths $channels um, at least $channel_min"
  verdict [expr {[tcl::mathfunc::max {*}$backs] < 0.2}] macro_backs "back-to-back gaps $backs um"
}

# Keep-outs: no row within the halo of a macro, and a density limit in each channel
set intruding 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu) - 1}]
  foreach site_row [$block getRows] {
    set rbox [$site_row getBBox]
    if {[$rbox xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$rbox xMax] && [$rbox yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$rbox yMax]} {
      incr intruding
    }
  }
}
verdict [expr {$intruding == 0}] macro_halo "$intruding rows within $macro_halo um of a macro"
set partial 0
set hard 0
foreach blockage [$block getBlockages] {
  if {abs([$blockage getMaxDensity] - $channel_density) < 0.01} { incr partial }
  if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]} {
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set mbox [$inst getBBox]
      set halo [expr {round($macro_halo * $dbu)}]
      if {[$box xMin] <= max([$mbox xMin] - $halo, [$core xMin]) && [$box yMin] <= max([$mbox yMin] - $halo, [$core yMin]) && [$box xMax] >= min([$mbox xMax] + $halo, [$core xMax]) && [$box yMax] >= min([$mbox yMax] + $halo, [$core yMax])} { incr hard }
    }
  }
}
verdict [expr {$partial == 4}] channel_blockages "$partial channel blockages at $channel_density% density"
verdict [expr {$hard == 8}] halo_blockages "$hard of 8 macros covered with their halo by a placement blockage"

# Pins: streams on the south edge in the crossbar's order, the rest on the west edge below the macros
proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { return $box }
  }
  return NULL
}
set die [$block getDieArea]
set macro_bottom [$core yMax]
foreach {name orient inst} $row { set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}] }
set south_order [list ld_valid ld_ready]
for {set i 0} {$i < 128} {incr i} { lappend south_order "ld_data\[$i\]" }
for {set i 0} {$i < 64} {incr i} { lappend south_order "res_data\[$i\]" }
lappend south_order res_valid res_ready
set problems {}
set positions {}
foreach name $south_order {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [set box [pin_box $bterm]] eq "NULL"} { lappend problems "$name has no pin"; continue }
  if {[$box yMin] != [$die yMin]} { lappend problems "$name is not on the south edge" }
  if {[[$box getTechLayer] getName] ne $pin_layer_south} { lappend problems "$name is on [[$box getTechLayer] getName]" }
  lappend positions [expr {([$box xMin] + [$box xMax]) / 2}]
}
for {set i 1} {$i < [llength $positions]} {incr i} {
  if {[lindex $positions $i] <= [lindex $positions [expr {$i - 1}]]} { lappend problems "[lindex $south_order $i] is out of order" }
}
if {[llength $positions] == 196} {
  foreach {first last} {0 129 130 195} {
    set steps {}
    for {set i [expr {$first + 1}]} {$i <= $last} {incr i} { lappend steps [expr {[lindex $positions $i] - [lindex $positions [expr {$i - 1}]]}] }
    if {[tcl::mathfunc::max {*}$steps] - [tcl::mathfunc::min {*}$steps] > round(0.048 * $dbu)} { lappend problems "uneven pitch in [lindex $south_order $first] to [lindex $south_order $last]" }
  }
}
verdict [expr {[llength $problems] == 0}] south_pins [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "196 stream pins on $pin_layer_south, load west and result east, in order at even pitch"}]
set problems {}
set highest ""
set highest_y -1
set west 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $south_order} continue
  set box [pin_box $bterm]
  if {$box eq "NULL"} { lappend problems "$name has no pin"; continue }
  incr west
  if {[$box xMin] != [$die xMin]} { lappend problems "$name is not on the west edge" }
  if {[[$box getTechLayer] getName] ne $pin_layer_west} { lappend problems "$name is on [[$box getTechLayer] getName]" }
  if {[$box yMax] > $macro_bottom} { lappend problems "$name is beside the macro row" }
  if {[$box yMin] > $highest_y} { set highest_y [$box yMin]; set highest $name }
}
if {$highest ne "core_clk"} { lappend problems "$highest, not core_clk, is the highest west pin" }
verdict [expr {[llength $problems] == 0}] west_pins [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "$west pins on $pin_layer_west below the macro row, core_clk at the top"}]

# Layers: signals up to M7, supply pins and straps on M7 at most
set top_signal [lindex [split $signal_layers -] 1]
set problems {}
if {$top_signal ne "M7"} { lappend problems "signal layers end at $top_signal" }
foreach net [$placed getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9 Pad}} { lappend problems "[$net getName] has a shape on $layer" }
    }
  }
}
foreach bterm [$placed getBTerms] {
  set box [pin_box $bterm]
  if {$box eq "NULL"} continue
  set layer [[$box getTechLayer] getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne "M7"} { lappend problems "[$bterm getName] pin on $layer" }
  } elseif {$layer ni [list $pin_layer_south $pin_layer_west]} {
    lappend problems "[$bterm getName] pin on $layer"
  }
}
set supply_pins 0
foreach name {VDD VSS} {
  set bterm [$placed findBTerm $name]
  if {$bterm ne "NULL"} { incr supply_pins }
}
if {$supply_pins != 2} { lappend problems "VDD or VSS has no block pin" }
verdict [expr {[llength $problems] == 0}] layers [expr {[llength $problems] ? [join [lrange [lsort -unique $problems] 0 5] "; "] : "signals on M2 to $top_signal, supply pins on M7, nothing on M8 or M9"}]

# Placed design: macros kept, cells placed inside the core and out of the halos
set moved {}
foreach {name orient inst} $row {
  set now [$placed findInst [$inst getName]]
  if {$now eq "NULL" || [$now getLocation] ne [$inst getLocation] || [$now getOrient] ne [$inst getOrient]} { lappend moved $name }
}
verdict [expr {[llength $moved] == 0}] macros_kept [expr {[llength $moved] ? "moved: $moved" : "placed macros match the floorplan"}]
set halos {}
foreach inst [$placed getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set unplaced 0
set outside 0
set in_halo 0
set cells 0
set cell_area 0.0
set placed_core [$placed getCoreArea]
foreach inst [$placed getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cells
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced; continue }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$cx < [$placed_core xMin] || $cx > [$placed_core xMax] || $cy < [$placed_core yMin] || $cy > [$placed_core yMax]} { incr outside }
  foreach halo $halos {
    lassign $halo x1 y1 x2 y2
    if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} { incr in_halo; break }
  }
}
verdict [expr {$unplaced == 0 && $outside == 0}] cells_placed "$cells cells, $unplaced unplaced, $outside outside the core"
verdict [expr {$in_halo == 0}] keep_out "$in_halo cells inside a macro halo"
set macro_area 0.0
foreach inst [$placed getInsts] {
  if {[[$inst getMaster] isBlock]} { set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}] }
}
puts [format "INFO placed utilization %.2f%% (%d cells)" [expr {100 * ($cell_area + $macro_area) / ([um [$placed_core dx]] * [um [$placed_core dy]])}] $cells]

# Scan chains: trace each from scan_in to scan_out
proc sinks {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}
set flops {}
foreach inst [$placed getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { dict set flops $inst 0 }
}
set problems {}
set lengths {}
set ends {}
for {set c 0} {$c < $scan_chains} {incr c} {
  set bterm [$placed findBTerm "scan_in\[$c\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set last ""
  set domains {}
  set reached 0
  while {$net ne "NULL" && $length <= [dict size $flops]} {
    set next ""
    foreach sink [sinks $net] {
      if {[string match *dbBTerm* $sink]} {
        if {[$sink getName] eq "scan_out\[$c\]"} { set reached 1 }
      } elseif {[[$sink getMTerm] getName] eq "SI"} {
        set next [$sink getInst]
      }
    }
    if {$reached || $next eq ""} break
    if {![dict exists $flops $next] || [dict get $flops $next]} {
      lappend problems "chain $c revisits [$next getName]"
      break
    }
    dict set flops $next 1
    dict set domains [clock_domain $next] 1
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $length
  if {!$reached} { lappend problems "chain $c does not reach scan_out\[$c\] after $length flops" }
  set expected [expr {$c == $scan_apb_chain ? "apb_pclk" : "core_clk"}]
  if {[dict keys $domains] ne [list $expected]} { lappend problems "chain $c holds [dict keys $domains], not $expected alone" }
  if {$last ne ""} { lappend ends $c $last }
}
set missed 0
dict for {inst seen} $flops { if {!$seen} { incr missed } }
if {$missed} { lappend problems "$missed scan flops are on no chain" }
set core_lengths [lreplace $lengths $scan_apb_chain $scan_apb_chain]
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 0.02 * [tcl::mathfunc::max {*}$core_lengths] + 4} {
  lappend problems "core chains are unbalanced"
}
foreach {c inst} $ends {
  set source [net_source [[$inst findITerm D] getNet]]
  if {$source eq "NULL"} continue
  if {[string match *dbBTerm* $source]} {
    if {[$source getName] in {core_rst_n apb_presetn}} { lappend problems "chain $c ends on synchronizer stage [$inst getName]" }
  } elseif {[string match SDFH* [[[$source getInst] getMaster] getName]] && [clock_domain [$source getInst]] ne [clock_domain $inst]} {
    lappend problems "chain $c ends on synchronizer stage [$inst getName]"
  }
}
verdict [expr {[llength $problems] == 0}] scan_chains [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "$scan_chains chains, lengths $lengths, none ends on a synchronizer's first stage"}]

# Verdict
if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
