# Routed-database ECO
source flow/common.tcl
source flow/corners.tcl
source flow/extract.tcl
source flow/stream.tcl
source flow/electrical.tcl
set corners {ss ff}
set ::clock_tree_built 1
open_corners $out_dir/10_route_shift.odb $corners
require_constrained eco
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time on the routed stage's extracted parasitics. The shift repair's new nets have none, but they carry
# scan_en, which the functional constraints hold constant.
foreach corner $corners {
  read_spef -corner $corner $out_dir/10_route.spef
}
report_corners eco_start $corners

# Take where every cell stood and its size, and what every net connected, from before the shift repair, to
# find what either change moves or reconnects; a flavour swap keeps both
remove_fillers
proc footprint {inst} {
  set master [$inst getMaster]
  return [list [$master getWidth] [$master getHeight] {*}[$inst getLocation] [$inst getOrient]]
}
proc connections {net} {
  set pins [lmap iterm [$net getITerms] { $iterm getName }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  return [lsort $pins]
}
set before {}
set connected {}
source $out_dir/10_route_shift_before.tcl
global_route -start_incremental

# Touch the cells that the shift repair added or resized, so that the incremental global route takes their nets
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [footprint $inst]} {
    $inst setLocation {*}[$inst getLocation]
  }
}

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

# Repair slew and capacitance on the routed parasitics, ahead of the other changes, to the guard under the kit's
# limit. scan_en is freed for this step: under the functional constraints' case analysis repair_design passes
# over its nets, and one buffer halfway along each slow scan_en leaf (runs r8, r9) left 38 of their loads over
# the limit at sign-off (run s5).
scan_enable_slew eco_start [get_pins -hierarchical */SE]
report_electrical eco_start
set_max_transition [expr {$max_slew_ps - $slew_guard_ps}] [current_design]
unset_case_analysis [get_ports scan_en]
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]

# Register clock pins: sign-off allows 60 ps of slew at TT, and the insertion rule 350 ps at SS. The slow edges
# come from long leaf wires, which are alike at every corner: on run r11's routed leaves TT slew was 0.82 to
# 0.96 of SS slew. SS is held to 55 ps where a buffer beside the slow pins can take it, that is where the
# buffer's delay (about 30 ps at SS) keeps them under the ceiling of 348 ps (350 less 2 kept); later pins keep
# their edge on their leaf up to 62 ps at SS (about 59.5 ps at TT at the largest ratio). In run r11 a leaf of
# u_load.gclk came at 350.0 to 351.5 ps with 62 to 65 ps edges after routing, and the buffer beside them took
# 15 registers to 375 ps.
set stream_pins [stream_clock_pins]
set tree_buffer BUFx12_ASAP7_75t_SL
set clock_slew_ps 55.0
set leave_slew_ps 62.0
set register_ceiling_ps 348.0
set buffer_delay_ps 30.0

# Nets that carry a stream register, and the nets above them: the stream window governs those
set stream_nets {}
foreach pin $stream_pins {
  dict set stream_nets [get_full_name [$pin net]] 1
}
proc clock_driver {net} {
  return [[lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0] instance]
}
proc clock_parent_net {net} {
  set input [get_pins -of_objects [clock_driver $net] -filter "direction == input"]
  if {[llength $input] != 1} { return "" }
  return [get_full_name [$input net]]
}
set stream_parents {}
dict for {net unused} $stream_nets {
  set parent [clock_parent_net $net]
  if {$parent ne ""} { dict set stream_parents $parent 1 }
}
proc core_arrival {pin} {
  if {[catch {arrival $pin ss} time]} { return 0.0 }
  return $time
}

# A BUFx12 of the tree that drives late or slow registers becomes a BUFx16f of its flavour: on run r11's leaf
# above, 8 ps earlier and 6.5 ps faster at the far pins, for 1.3 ps later at the other leaves of its parent.
# Then the parent of a leaf still within 2 ps of the ceiling, unless a stream register hangs below it.
proc upsize_clock_driver {net why} {
  set inst [sta::sta_to_db_inst [clock_driver $net]]
  if {![regexp {^BUFx12f?_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} { return 0 }
  set from [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$flavour]
  puts "eco: [$inst getName] on $net, $from to BUFx16f_ASAP7_75t_$flavour, $why"
  return 1
}
set register_clock_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == CLK"]
set upsize {}
foreach pin $register_clock_pins {
  set net [get_full_name [$pin net]]
  if {[dict exists $stream_nets $net]} continue
  if {[core_arrival $pin] > $register_ceiling_ps || [get_property $pin slew_max] > $clock_slew_ps} {
    dict set upsize $net 1
  }
}
set upsized 0
foreach net [dict keys $upsize] {
  incr upsized [upsize_clock_driver $net "registers late or with a slow edge"]
}
set upsize {}
foreach pin $register_clock_pins {
  set net [get_full_name [$pin net]]
  if {[dict exists $stream_nets $net] || [core_arrival $pin] <= $register_ceiling_ps - 2.0} continue
  set parent [clock_parent_net $net]
  if {$parent ne "" && ![dict exists $stream_parents $parent]} { dict set upsize $parent 1 }
}
foreach net [dict keys $upsize] {
  incr upsized [upsize_clock_driver $net "above registers within 2 ps of the ceiling"]
}
puts "eco: $upsized clock buffers upsized"

# Drive the remaining slow register clock pins from a buffer beside them, where its delay keeps them under the
# ceiling
set groups {}
foreach pin $register_clock_pins {
  if {$pin ni $stream_pins && [get_property $pin slew_max] > $clock_slew_ps} {
    dict lappend groups [get_full_name [$pin net]] $pin
  }
}
dict for {net pins} $groups {
  set late [tcl::mathfunc::max {*}[lmap pin $pins { core_arrival $pin }]]
  set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
  if {$late + $buffer_delay_ps > $register_ceiling_ps && $slew <= $leave_slew_ps} {
    puts [format "eco: %s, %d register clock pins at up to %.1f ps with edges up to %.1f ps, left on their leaf" \
      $net [llength $pins] $late $slew]
    continue
  }
  insert_buffer -net $net -load_pins $pins -buffer_cell $tree_buffer -location [centroid $pins] -buffer_name clock_slew_eco
  puts [format "eco: %s, %d register clock pins over %.0f ps, one buffer" $net [llength $pins] $clock_slew_ps]
}

# Trim the stream delay buffers of the tree by flavour, exactly on these parasitics
stream_summary eco_start $stream_pins
trim_stream_buffers eco $stream_pins
stream_summary eco_trimmed $stream_pins

# Give the stream registers that share a leaf with other registers, and come early or with a very slow edge, a
# delay buffer of their own, in LVT so that the trim after routing can move it either way. The buffer adds about
# 28 ps at SS, as much as the window is wide, so it serves only registers below the window: given to a register
# already in it for its edge, it pushed it out (run r11's first ECO took 5 registers from 335 ps and 3 from
# 345 ps to about 365 ps). A stream register's slow edge is therefore left to its leaf up to 62 ps at SS, as above.
set stream_buffer BUFx12_ASAP7_75t_L
set groups {}
foreach pin $stream_pins {
  set driver [[lindex [get_pins -of_objects [$pin net] -filter "direction == output"] 0] instance]
  if {[string match stream_clock* [get_full_name $driver]]} continue
  if {[arrival $pin ss] < $stream_floor_ps || [get_property $pin slew_max] > $leave_slew_ps} {
    dict lappend groups [get_full_name [$pin net]] $pin
  }
}
dict for {net pins} $groups {
  set times [lmap pin $pins { arrival $pin ss }]
  insert_buffer -net $net -load_pins $pins -buffer_cell $stream_buffer -location [centroid $pins] -buffer_name stream_clock_eco
  puts [format "eco: %s, %d stream registers at %.1f to %.1f ps, one delay buffer" $net [llength $pins] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Repair slew and capacitance of what the steps above changed, scan_en free, then setup and hold at both corners
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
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

# Find the nets whose pins were added, removed or moved
set reroute {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $connected $name] || [dict get $connected $name] ne [connections $net]} {
    dict set reroute $name $net
  }
}
foreach name [dict keys $changed] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set reroute [$net getName] $net }
  }
}
set changed_nets [dict size $reroute]

# Take the wires of the nets that the router cut on one of their own pins as well. The router splits a wire
# where it crosses a worker's edge and may end one half there with no extension; a later pass whose worker
# ends on the same line then finds every access point of that pin outside it and stops (DRT-1231).
proc cut_on_own_pin {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set ends {}
  set cuts {}
  set vias {}
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
      } else {
        lassign [$decoder getPoint_ext] x y extension
        if {$extension == 0} { lappend cuts [list $layer $x $y] }
      }
      if {$last ne {} && $last ne [list $x $y]} {
        dict incr ends [list $layer {*}$last]
        dict incr ends [list $layer $x $y]
      }
      set last [list $x $y]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      lappend vias [list [[$via getBottomLayer] getName] {*}$last] [list [[$via getTopLayer] getName] {*}$last]
      set layer [[$via getTopLayer] getName]
    }
  }

  # A cut where two pieces meet without a via, on a pin shape of the net
  foreach cut $cuts {
    if {![dict exists $ends $cut] || [dict get $ends $cut] < 2 || $cut in $vias} continue
    lassign $cut layer x y
    foreach iterm [$net getITerms] {
      foreach {shape_layer box} [join [$iterm getGeometries]] {
        if {[$shape_layer getName] eq $layer && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
          return 1
        }
      }
    }
  }
  return 0
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [dict exists $reroute [$net getName]]} continue
  if {[cut_on_own_pin $net]} {
    dict set reroute [$net getName] $net
    puts "eco: [$net getName] is cut on its own pin"
  }
}
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $changed] cells added, resized or moved, $changed_nets nets changed,\
  [expr {[dict size $reroute] - $changed_nets}] cut on their own pin"
global_route -end_incremental -congestion_report_file $out_dir/congestion_eco.rpt
if {[dict size $reroute] == 0} { puts "eco: no net to route again" }

# Route the nets without wire on their guides. A pin that the router still finds without an access point
# takes its net's wire too, and the route starts again; after three such tries every wire is routed again.
set tries 0
while {[dict size $reroute]} {
  incr tries
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  set pins [lsort -unique [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] { set pin }]]
  if {$message ne "DRT-1231" || $pins eq {}} { error "eco: detailed routing stopped with $message" }
  puts "eco: try $tries stopped on DRT-1231 at [join $pins {, }]"
  if {$tries > 3} { error "eco: detailed routing of every wire stopped with DRT-1231" }
  if {$tries < 3} {
    foreach pin $pins {
      set index [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$index - 1}]]]
      if {$inst eq "NULL"} { error "eco: no cell for pin $pin" }
      set net [[$inst findITerm [string range $pin [expr {$index + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  } else {
    puts "eco: every wire routed again"
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
}
puts "eco: detailed routing done after $tries tries"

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
scan_enable_slew eco [get_pins -hierarchical */SE]
report_electrical eco
