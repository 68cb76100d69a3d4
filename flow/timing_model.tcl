# Timing models that carry the block's own timing, on-chip variation included
#
# flow/views.tcl derives the arcs in a session that holds the final database, the extracted parasitics of
# one corner and the sign-off constraints of one mode, derates and port drivers included; flow/models.tcl
# refers them to the pins and writes the late and the early model. The derivation is in the plan, section
# Timing models. In the block's session times count from the clock's edge at its port and from the input
# delay at a data port:
#   setup     = late data delay from the input delay + library setup - early capture clock arrival
#   hold      = late capture clock arrival + library hold - early data delay from the input delay
#   max_delay paths that ignore clock latency (the resets) leave the capture clock arrival out, as the block does
#   clock to output, late and early = the late and the early arrival at the output pin, at the specified load
# flow/models.tcl then takes off the specified BUFx2 driver's delay into each pin's capacitance and the clock's
# arrival at the clock pin, as a reader of the model computes them, so that the arcs count from the pins.
# write_timing_model gives the rest (ports, capacitances, bus types, the load axis and the output slews); it
# moves the derates aside, which is why its own arc values leave the variation out and are replaced here.

namespace eval ::irb_model {
  variable time_scale 1e12
}

proc ::irb_model::read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc ::irb_model::write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# Write a Verilog top named module that holds one instance of the Liberty cell, named instance, with a
# port for each of the cell's signal pins, as an NPU's netlist would connect it
proc ::irb_model::write_wrapper {cell module instance path} {
  set scalars {}
  set buses {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      set width [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $index + 1) : $index + 1}]
      dict set buses $base [list $direction $width]
    } elseif {$direction in {input output}} {
      dict set scalars $name $direction
    }
  }
  foreach base [dict keys $buses] { dict unset scalars $base }
  set ports [concat [dict keys $scalars] [dict keys $buses]]
  set text "module $module ([join $ports {, }]);\n"
  dict for {name direction} $scalars { append text "  $direction $name;\n" }
  dict for {name info} $buses { append text "  [lindex $info 0] \[[expr {[lindex $info 1] - 1}]:0\] $name;\n" }
  append text "  [get_name $cell] $instance ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);\nendmodule\n"
  write_text $path $text
}

proc ::irb_model::ps {seconds} {
  return [expr {$seconds * $::irb_model::time_scale}]
}

proc ::irb_model::port_pin {port} {
  return [sta::get_port_pin_error port $port]
}

# Extreme arrival (seconds) of one transition over the tags at a pin, of one clock if named; empty without one
proc ::irb_model::pin_arrival {pin rf side {clock ""}} {
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $rf $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {$clock ne "" && [lsearch -exact [split [$path tag]] $clock] < 0} continue
      set arrival [$path arrival]
      if {$found eq "" || ($side eq "max" && $arrival > $found) || ($side eq "min" && $arrival < $found)} { set found $arrival }
    }
    $paths finish
  }
  return $found
}

# Arrival at a port's load pins: the port driver's delay and the wire to the nearest load. The block's
# ports are buffered at the pin, so the wire part is a fraction of a picosecond.
proc ::irb_model::load_arrival {port rf side} {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return "" }
  set found {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set arrival [pin_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $rf $side]
    if {$arrival eq ""} continue
    if {$found eq "" || $arrival < $found} { set found $arrival }
  }
  return $found
}

# Arrival of each clock edge at its port's loads, as {clock {rise|fall {min|max seconds}}}, from the edge time
proc ::irb_model::clock_pin_arrivals {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set found {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_ports -quiet $name]
    if {$port eq "" || ![sta::is_clock_src [port_pin $port]]} { error "timing model: clock $name is not defined on a port of its name" }
    foreach rf {rise fall} {
      set edge_time [[sta::find_clock $name] time $rf]
      foreach side {min max} {
        set arrival [load_arrival $port $rf $side]
        if {$arrival eq ""} { error "timing model: no arrival of $name $rf at its port's loads" }
        dict set found $name $rf $side [expr {$arrival - $edge_time}]
      }
    }
  }
  return $found
}

# Input arcs and slacks: two dicts {port {clock {setup|hold {rise|fall {clocked|ignore_latency ps}}}}}, the worst
# arc and the worst slack over the port's path ends of each kind, the arcs from the input delay
proc ::irb_model::input_arcs {clock_pins} {
  set arcs {}
  set slacks {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[sta::is_clock_src [port_pin $port]]} continue
    foreach rf {rise fall} {
      foreach side {max min} {
        if {[pin_arrival [port_pin $port] $rf $side] eq ""} continue
        foreach path_end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
          if {[$path_end is_unconstrained]} continue
          # Count from the input delay of the path's own launching clock (scan_en has one for each clock)
          set start [pin_arrival [port_pin $port] $rf $side [get_name [get_property $path_end startpoint_clock]]]
          if {$start eq ""} { error "timing model: no arrival at $name from [get_name [get_property $path_end startpoint_clock]]" }
          if {[$path_end is_output_delay]} { error "timing model: $name reaches output [get_full_name [$path_end pin]] through logic, which the model does not carry" }
          if {![$path_end is_check] && ![$path_end is_path_delay] && ![$path_end is_gated_clock]} {
            error "timing model: $name ends at [get_full_name [$path_end pin]] in a check of a kind that the model does not carry"
          }
          set clock [get_name [get_property $path_end endpoint_clock]]
          set data [expr {[$path_end data_arrival_time] - $start}]
          set margin [$path_end margin]
          if {[$path_end is_path_delay]} {
            # set_max_delay -ignore_clock_latency: the block counts no capture insertion
            set insertion 0.0
          } else {
            set insertion [$path_end target_clk_delay]
          }
          set kind [expr {[$path_end is_path_delay] ? "ignore_latency" : "clocked"}]
          if {$side eq "max"} {
            set check setup
            set value [ps [expr {$data + $margin - $insertion}]]
          } else {
            set check hold
            set value [ps [expr {$insertion + $margin - $data}]]
          }
          if {![dict exists $arcs $name $clock $check $rf $kind] || $value > [dict get $arcs $name $clock $check $rf $kind]} {
            dict set arcs $name $clock $check $rf $kind $value
          }
          set slack [ps [$path_end slack]]
          if {![dict exists $slacks $name $clock $check $rf $kind] || $slack < [dict get $slacks $name $clock $check $rf $kind]} {
            dict set slacks $name $clock $check $rf $kind $slack
          }
        }
      }
    }
  }

  # A port timed against one clock both ways (scan_en in shift: from that clock's own delay, and under the
  # bound on the other clock's delay) keeps both kinds with their worst slacks; flow/models.tcl gives the
  # model one arc for both, chosen so that the port's worst slack stays the block's.
  return [list $arcs $slacks]
}

# Output arcs: {port {clock {late|early {rise|fall ps}}}}, the arrival at the pin from the launching clock's edge
proc ::irb_model::output_arcs {clock_pins} {
  set arcs {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach {side kind} {max late min early} {
        foreach path_end [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1000] {
          if {[$path_end is_unconstrained]} continue
          set start_clock [get_property $path_end startpoint_clock]
          if {$start_clock eq "" || $start_clock eq "NULL"} {
            error "timing model: a path to $name from [get_full_name [get_property $path_end startpoint]] starts at no clock"
          }
          set clock [get_name $start_clock]
          if {[$path_end is_path_delay]} { error "timing model: the path to $name from $clock has a path delay, which the model does not carry" }
          set value [ps [$path_end data_arrival_time]]
          if {![dict exists $arcs $name $clock $kind $rf] \
            || ($kind eq "late" && $value > [dict get $arcs $name $clock $kind $rf]) \
            || ($kind eq "early" && $value < [dict get $arcs $name $clock $kind $rf])} {
            dict set arcs $name $clock $kind $rf $value
          }
        }
      }
    }
  }
  return $arcs
}

# Insertion from the clock's edge to every sink (register clock pins and macro clock pins), early and late:
# {clock {rise|fall {early|late {sink ps}}}}
proc ::irb_model::sink_insertions {clock_pins} {
  set sinks [sta::all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend sinks [get_pins "[$inst getName]/clk"] }
  }
  set found {}
  foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    if {[::clock_arrival::active_edge $vertex] eq "" && ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    foreach rf {rise fall} {
      foreach {side kind} {min early max late} {
        dict for {key time} [::clock_arrival::edges $vertex $rf $side] {
          lassign $key clock corner edge
          if {$edge ne $rf} continue
          dict set found $clock $rf $kind [get_full_name $pin] [ps $time]
        }
      }
    }
  }
  return $found
}

# Linear interpolation in a table row, extrapolated at the ends
proc ::irb_model::interpolate {axis values x} {
  set n [llength $axis]
  for {set i 0} {$i < $n - 2 && $x > [lindex $axis [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $axis $i]
  set x1 [lindex $axis [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc ::irb_model::numbers {text} {
  return [lmap value [split [string map {" " "" "\"" ""} $text] ","] {expr {double($value)}}]
}

proc ::irb_model::format_values {values} {
  return [join [lmap value $values {format %.5f $value}] ","]
}

# Rewrite write_timing_model's library with the arcs referred to the pins (flow/models.tcl).
#   kind          late or early
#   skeleton      the text that write_timing_model wrote
#   inputs        {port {clock {setup|hold {rise|fall ps}}}}; outputs {port {clock {late|early {rise|fall ps}}}};
#   sinks         {clock {rise|fall {early|late {sink ps}}}}, all from the pins
#   load_ff       the load at which the output arcs were measured
#   cell_derate   the cell derate of this kind, which scales the load-dependent part of each output table
#   max_slew      the transition limit of every signal pin, in ps
proc ::irb_model::compose {kind library_name skeleton inputs outputs sinks load_ff cell_derate max_slew} {
  set lines [split $skeleton "\n"]
  set out {}
  set count [llength $lines]
  set seen_arcs {}
  for {set i 0} {$i < $count} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^library \(} $line]} {
      lappend out "library ($library_name) \{"
      continue
    }
    if {![regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
      lappend out $line
      continue
    }
    # Collect the pin's block
    set block [list $line]
    for {incr i} {$i < $count} {incr i} {
      set line [lindex $lines $i]
      lappend block $line
      if {$line eq "    \}"} break
    }
    set body [join $block "\n"]
    if {$pin in {VDD VSS}} {
      lappend out {*}$block
      continue
    }
    if {![regexp {\n      direction : (\w+);} $body -> direction]} { error "timing model: pin $pin has no direction" }
    if {![regexp {\n      capacitance : ([0-9.eE+-]+);} $body -> capacitance]} { error "timing model: pin $pin has no capacitance" }
    set is_clock [regexp {\n      clock : true;} $body]
    # The pin's timing groups in write_timing_model's text, by related pin and type
    set groups {}
    set group ""
    foreach text $block {
      if {$text eq "      timing() \{"} {
        set group $text
      } elseif {$group ne ""} {
        append group "\n$text"
        if {$text eq "      \}"} {
          set related ""
          regexp {related_pin : "([^"]+)";} $group -> related
          if {![regexp {timing_type : (\w+);} $group -> type]} { error "timing model: a timing group of $pin has no type" }
          dict set groups [list $related $type] $group
          set group ""
        }
      }
    }
    set skeleton_arcs {}
    foreach key [dict keys $groups] {
      if {[lindex $key 1] ni {min_clock_tree_path max_clock_tree_path}} { lappend skeleton_arcs $key }
    }
    set skeleton_arcs [lsort $skeleton_arcs]
    lappend out "    pin(\"$pin\") \{" "      direction : $direction;"
    if {$is_clock} { lappend out "      clock : true;" }
    lappend out "      capacitance : $capacitance;" "      max_transition : $max_slew;"
    set derived_arcs {}
    if {$is_clock} {
      if {![dict exists $sinks $pin]} { error "timing model: clock pin $pin reaches no sink" }
      foreach {type pick} {min_clock_tree_path min max_clock_tree_path max} {
        lappend out "      timing() \{" "        timing_sense : positive_unate;" "        timing_type : $type;"
        foreach {table rf} {cell_rise rise cell_fall fall} {
          set value [tcl::mathfunc::$pick {*}[dict values [dict get $sinks $pin $rf $kind]]]
          lappend out "        $table\(scalar\) \{" "          values(\"[format %.5f $value]\");" "        \}"
        }
        lappend out "      \}"
      }
    } elseif {$direction eq "input" && [dict exists $inputs $pin]} {
      foreach clock [lsort [dict keys [dict get $inputs $pin]]] {
        foreach {check type} {hold hold_rising setup setup_rising} {
          if {![dict exists $inputs $pin $clock $check]} continue
          lappend derived_arcs [list $clock $type]
          lappend out "      timing() \{" "        related_pin : \"$clock\";" "        timing_type : $type;"
          foreach {table rf} {rise_constraint rise fall_constraint fall} {
            if {![dict exists $inputs $pin $clock $check $rf]} continue
            lappend out "        $table\(scalar\) \{" "          values(\"[format %.5f [dict get $inputs $pin $clock $check $rf]]\");" "        \}"
          }
          lappend out "      \}"
        }
      }
    } elseif {$direction eq "output" && [dict exists $outputs $pin]} {
      foreach clock [lsort [dict keys [dict get $outputs $pin]]] {
        if {![dict exists $groups [list $clock rising_edge]]} { error "timing model: write_timing_model gave $pin no arc from $clock" }
        set tables [dict get $groups [list $clock rising_edge]]
        lappend derived_arcs [list $clock rising_edge]
        lappend out "      timing() \{" "        related_pin : \"$clock\";" "        timing_type : rising_edge;"
        foreach {table rf} {cell_rise rise rise_transition rise cell_fall fall fall_transition fall} {
          if {![regexp "\n        $table\\((\\w+)\\) \\\{\n +index_1\\(\"(\[^\"\]*)\"\\);\n +values\\(\"(\[^\"\]*)\"\\);" $tables -> template axis values]} {
            error "timing model: no $table table on $pin"
          }
          set axis_values [numbers $axis]
          set row [numbers $values]
          if {[string match cell_* $table]} {
            if {![dict exists $outputs $pin $clock $kind $rf]} { error "timing model: no $kind $rf arrival at $pin from $clock" }
            # The table's axis is the driver's whole load, the pin's own wire and pins included, which a
            # reader adds to the load outside: the arrival was measured at the specified load plus that
            set at_load [interpolate $axis_values $row [expr {$load_ff + $capacitance}]]
            set arrival [dict get $outputs $pin $clock $kind $rf]
            set row [lmap value $row {expr {$arrival + $cell_derate * ($value - $at_load)}}]
          }
          lappend out "        $table\($template\) \{" "          index_1(\"$axis\");" "          values(\"[format_values $row]\");" "        \}"
        }
        lappend out "      \}"
      }
    }
    lappend out "    \}"
    if {$skeleton_arcs ne [lsort $derived_arcs]} {
      error "timing model: $pin has arcs {$skeleton_arcs} in write_timing_model's model and {[lsort $derived_arcs]} derived from the block"
    }
  }
  return [join $out "\n"]
}
