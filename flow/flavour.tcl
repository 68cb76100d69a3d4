# Flavour repair of the last hold or setup misses on a routed database

# A slower flavour on a missing hold path, a faster one on a missing setup path. A swap keeps the footprint and
# the wires, so the timing seen here is the routed timing. For each missing endpoint, worst first, the swap on
# its path that helps it most is taken while the block's worst hold and setup stay no worse than min(0, before);
# registers, clock cells and macros keep their flavour.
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
    if {$inst eq "NULL" || [llength [get_pins -quiet -of_objects $inst -filter "lib_pin_name == CLK"]]} continue
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL" || [string match *clock* [$db_inst getName]]} continue
    if {[regexp {^(.+_ASAP7_75t)_(SL|L|R)$} [[$db_inst getMaster] getName] -> base flavour]} {
      dict set cells [$db_inst getName] [list $db_inst $base $flavour]
    }
  }
  return $cells
}

proc flavour_repair_side {stage kind} {
  set order [expr {$kind eq "min" ? {SL L R} : {R L SL}}]
  set swaps 0
  # Path ends go stale once a cell changes: keep the pin names, and find each path again
  set pins [lmap path_end [find_timing_paths -path_delay $kind -group_path_count 200 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack] { get_full_name [$path_end pin] }]
  foreach pin $pins {
    set cells [path_cells [lindex [find_timing_paths -to $pin -path_delay $kind] 0]]
    while {1} {
      set slack [endpoint_slack $pin $kind]
      if {$slack >= 0.0} break
      set hold [worst_hold]
      set setup [worst_setup]
      set best {}
      set best_gain 0.05
      dict for {name cell} $cells {
        lassign $cell db_inst base flavour
        foreach option [lrange $order [expr {[lsearch $order $flavour] + 1}] end] {
          $db_inst swapMaster [[ord::get_db] findMaster ${base}_$option]
          set gain [expr {[endpoint_slack $pin $kind] - $slack}]
          if {[worst_hold] >= min(0.0, $hold) && [worst_setup] >= min(0.0, $setup) && $gain > $best_gain} {
            set best [list $name $option]
            set best_gain $gain
          }
        }
        $db_inst swapMaster [[ord::get_db] findMaster ${base}_$flavour]
      }
      if {$best eq {}} {
        puts [format "%s: %s misses %s by %.1f ps, and no flavour swap on its path helps" $stage $pin \
          [expr {$kind eq "min" ? "hold" : "setup"}] [expr {-$slack}]]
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

proc flavour_repair {stage} {
  set swaps [flavour_repair_side $stage min]
  incr swaps [flavour_repair_side $stage max]
  puts [format "%s: %d flavour swaps, worst hold %.1f ps, worst setup %.1f ps" $stage $swaps [worst_hold] [worst_setup]]
}
