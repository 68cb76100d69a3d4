# Stream port register clocks

# Window for the stream port registers: the stream-latency rule's 320 to 350 ps at SS, and sign-off's
# port-skew bound of 5% of the period above the mean register arrival at every corner, each with 2 ps kept
set stream_floor_ps 322.0
set stream_ceiling_ps 348.0
set port_skew_ps [expr {0.05 * 889.0 - 2.0}]

# Clock arrival of a pin at one corner, in ps
proc arrival {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {1e12 * [dict get $times core_clk $corner]}]
}

# Arrivals of every register clock pin at one corner, macros left out as sign-off leaves them out of the mean
proc register_arrivals {corner} {
  set found {}
  dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict set found $pin [expr {1e12 * [dict get $times $corner]}]
  }
  return $found
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Clock pins of the stream port registers: ends of paths from the stream inputs, starts of paths to the stream outputs
proc stream_clock_pins {} {
  set pins {}
  foreach pin [concat [get_fanout -from [get_ports {ld_valid ld_data[*] res_ready}] -endpoints_only -flat] \
    [get_fanin -to [get_ports {ld_ready res_valid res_data[*]}] -startpoints_only -flat]] {
    set clock_pin [get_pins -of_objects [$pin instance] -filter "lib_pin_name == CLK"]
    if {[llength $clock_pin]} { dict set pins [get_full_name $clock_pin] $clock_pin }
  }
  return [dict values $pins]
}

# How far a set of stream arrivals lies outside the window at SS and FF, in ps; 0 inside
proc window_miss {pins means} {
  global stream_floor_ps stream_ceiling_ps port_skew_ps
  set miss 0.0
  foreach pin $pins {
    set slow [arrival $pin ss]
    set fast [arrival $pin ff]
    set miss [expr {max($miss, $stream_floor_ps - $slow, $slow - $stream_ceiling_ps,
      $slow - [dict get $means ss] - $port_skew_ps, $fast - [dict get $means ff] - $port_skew_ps)}]
  }
  return $miss
}

# Worst hold slack at either corner, in ps
proc worst_hold {} {
  return [expr {1e12 * [sta::worst_slack_cmd min]}]
}

# Swap the flavour of each stream delay buffer that ends a chain to the one that puts its registers inside the
# window. A flavour swap keeps the footprint and the wires, so the timing seen here is the routed timing.
proc trim_stream_buffers {stage stream_pins} {
  set means {}
  foreach corner {ss ff} {
    dict set means $corner [mean [dict values [register_arrivals $corner]]]
  }
  puts [format "%s: mean register arrival %.1f ps at SS, %.1f ps at FF" $stage [dict get $means ss] [dict get $means ff]]
  set groups {}
  foreach pin $stream_pins {
    dict lappend groups [get_full_name [$pin net]] $pin
  }
  set swapped 0
  set outside 0
  dict for {net pins} $groups {
    set driver [sta::sta_to_db_inst [[lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0] instance]]
    set before [window_miss $pins $means]
    if {$before <= 0.0} continue
    if {![regexp {^(BUFx\w+_ASAP7_75t)_(\w+)$} [[$driver getMaster] getName] -> size flavour] ||
      ![string match stream_clock* [$driver getName]]} {
      puts [format "%s: %s is %.1f ps outside the window and has no stream delay buffer of its own" $stage $net $before]
      incr outside
      continue
    }
    set hold [worst_hold]
    set best $flavour
    set best_miss $before
    foreach option {SL L R} {
      $driver swapMaster [[ord::get_db] findMaster ${size}_$option]
      set miss [window_miss $pins $means]
      if {$miss < $best_miss && [worst_hold] >= min(0.0, $hold)} {
        set best $option
        set best_miss $miss
      }
    }
    $driver swapMaster [[ord::get_db] findMaster ${size}_$best]
    if {$best ne $flavour} { incr swapped }
    if {$best_miss > 0.0} { incr outside }
    puts [format "%s: %s, %d stream registers, %s to %s, %.1f ps outside the window before and %.1f after" \
      $stage $net [llength $pins] $flavour $best $before $best_miss]
  }
  puts "$stage: $swapped stream delay buffers swapped, $outside leaf nets still outside the window"
}

# Stream arrivals at SS, as a line for the log
proc stream_summary {stage stream_pins} {
  set times [lmap pin $stream_pins { arrival $pin ss }]
  puts [format "%s: %d stream port registers at %.1f to %.1f ps at SS" $stage [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
