# Flavour repair of the last hold or setup misses on a routed database

# A slower flavour on a missing hold path, a faster one on a missing setup path. A swap keeps the footprint and
# the wires, so the timing seen here is the routed timing. For each endpoint under its target, worst first, the
# swap on its path that helps it most is taken while the block's worst slack on the other side stays no worse
# than min(before, guard). Clock cells and macros keep their flavour; a register on the path may change.
# The targets keep a margin for sign-off's own timing, which differed from this by a few ps on run b6.
set flavour_hold_target_ps 2.0
set flavour_setup_target_ps 0.0
set flavour_guard_ps 5.0
proc worst_setup {} {
  return [expr {1e12 * [sta::worst_slack_cmd max]}]
}

# Slack of one endpoint, in ps, at the worst corner
proc endpoint_slack {pin kind} {
  return [expr {1e12 * [[lindex [find_timing_paths -to $pin -path_delay $kind] 0] slack]}]
}

# Cells on a path whose flavour may change: name -> {db instance, base name, flavour}
proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set inst [[get_property $point pin] instance]
    if {$inst eq "NULL"} continue
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL" || [regexp {clock|^clk} [$db_inst getName]] || [string match ICG* [[$db_inst getMaster] getName]]} continue
    if {[regexp {^(.+_ASAP7_75t)_(SL|L|R)$} [[$db_inst getMaster] getName] -> base flavour]} {
      dict set cells [$db_inst getName] [list $db_inst $base $flavour]
    }
  }
  return $cells
}

proc flavour_repair_side {stage kind} {
  global flavour_hold_target_ps flavour_setup_target_ps flavour_guard_ps
  set order [expr {$kind eq "min" ? {SL L R} : {R L SL}}]
  set target [expr {$kind eq "min" ? $flavour_hold_target_ps : $flavour_setup_target_ps}]
  set swaps 0
  # Path ends go stale once a cell changes: keep the pin names, and find each path again. -slack_max is in
  # the timer's unit, ps here
  set pins [lmap path_end [find_timing_paths -path_delay $kind -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $target -sort_by_slack] { get_full_name [$path_end pin] }]
  foreach pin $pins {
    set cells [path_cells [lindex [find_timing_paths -to $pin -path_delay $kind] 0]]
    while {1} {
      set slack [endpoint_slack $pin $kind]
      if {$slack >= $target} break
      set hold [worst_hold]
      set setup [worst_setup]
      set best {}
      set best_gain 0.05
      dict for {name cell} $cells {
        lassign $cell db_inst base flavour
        foreach option [lrange $order [expr {[lsearch $order $flavour] + 1}] end] {
          $db_inst swapMaster [[ord::get_db] findMaster ${base}_$option]
          set gain [expr {[endpoint_slack $pin $kind] - $slack}]
          if {$kind eq "min"} {
            set keeps [expr {[worst_setup] >= min($setup, $flavour_guard_ps) && [worst_hold] >= min($hold, 0.0)}]
          } else {
            set keeps [expr {[worst_hold] >= min($hold, $flavour_guard_ps) && [worst_setup] >= min($setup, 0.0)}]
          }
          if {$keeps && $gain > $best_gain} {
            set best [list $name $option]
            set best_gain $gain
          }
        }
        $db_inst swapMaster [[ord::get_db] findMaster ${base}_$flavour]
      }
      if {$best eq {}} {
        puts [format "%s: %s has %s slack %.1f ps, under its %.1f ps target, and no flavour swap on its path helps" \
          $stage $pin [expr {$kind eq "min" ? "hold" : "setup"}] $slack $target]
        break
      }
      lassign $best name option
      lassign [dict get $cells $name] db_inst base flavour
      $db_inst swapMaster [[ord::get_db] findMaster ${base}_$option]
      dict set cells $name [list $db_inst $base $option]
      incr swaps
      puts [format "%s: %s %s to %s for %s, %.1f to %.1f ps" $stage $name $flavour $option $pin $slack \
        [endpoint_slack $pin $kind]]
    }
  }
  return $swaps
}

# Stream leaves still outside the window after their own delay buffer's swap: try the flavour of the clock
# buffer that drives that delay buffer. It moves every sink of its net, so a swap is taken only if the stream
# registers' summed miss falls and the block's worst hold and setup stay no worse than min(before, guard).
proc stream_summed_miss {groups means} {
  set total 0.0
  dict for {net pins} $groups {
    set total [expr {$total + max(0.0, [window_miss $pins $means])}]
  }
  return $total
}
proc trim_stream_parents {stage stream_pins} {
  global flavour_guard_ps
  set means {}
  foreach corner {ss ff} {
    dict set means $corner [mean [dict values [register_arrivals $corner]]]
  }
  set groups {}
  foreach pin $stream_pins {
    dict lappend groups [get_full_name [$pin net]] $pin
  }
  set swaps 0
  dict for {net pins} $groups {
    if {[window_miss $pins $means] <= 0.0} continue
    set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0]
    set input [lindex [get_pins -of_objects [$driver instance] -filter "direction == input"] 0]
    set parent [sta::sta_to_db_inst [[lindex [get_pins -of_objects [$input net] -filter "direction == output"] 0] instance]]
    if {![regexp {^(.+_ASAP7_75t)_(SL|L|R)$} [[$parent getMaster] getName] -> base flavour]} continue
    set before [stream_summed_miss $groups $means]
    set hold [worst_hold]
    set setup [worst_setup]
    set best $flavour
    set best_miss $before
    foreach option {SL L R} {
      if {$option eq $flavour} continue
      $parent swapMaster [[ord::get_db] findMaster ${base}_$option]
      set miss [stream_summed_miss $groups $means]
      if {$miss < $best_miss - 0.05 && [worst_hold] >= min($hold, $flavour_guard_ps) &&
        [worst_setup] >= min($setup, $flavour_guard_ps)} {
        set best $option
        set best_miss $miss
      }
    }
    $parent swapMaster [[ord::get_db] findMaster ${base}_$best]
    if {$best ne $flavour} { incr swaps }
    puts [format "%s: %s above %s, %s to %s, summed stream miss %.1f ps before and %.1f after" $stage \
      [$parent getName] $net $flavour $best $before $best_miss]
  }
  puts "$stage: $swaps clock buffers above stream leaves swapped"
}

proc flavour_repair {stage} {
  set swaps [flavour_repair_side $stage min]
  incr swaps [flavour_repair_side $stage max]
  puts [format "%s: %d flavour swaps, worst hold %.1f ps, worst setup %.1f ps" $stage $swaps [worst_hold] [worst_setup]]
}
