# Slew and capacitance of the signal pins, as the stages after routing report them

# The kit's slew limit on every signal pin, and the guard under it that the routed ECO repairs to and that the
# final stage and the project's electrical check hold, on the flow's own extraction. Sign-off extracts afresh;
# the plan, section Scan shift timing, sets the guard against the gap between its slews and the flow's.
set max_slew_ps 320.0
set slew_guard_ps 24.0

# Worst slew at scan_en's loads on the present parasitics (the worst corner loaded), with the pin and its driver
proc scan_enable_slew {stage pins} {
  set worst -1.0
  set worst_pin ""
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
  }
  if {$worst_pin eq ""} { error "$stage: no scan_en load to report" }
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $worst_pin] -filter "direction == output"] 0]
  puts [format "%s: scan_en worst load slew %.1f ps at %s, driven by %s, over %d loads" $stage $worst \
    [get_full_name $worst_pin] [get_full_name $driver] [llength $pins]]
  return $worst
}

# Read OpenSTA's check report: each row of the named check as {pin limit value slack}
proc check_rows {text check} {
  set rows {}
  set inside 0
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
      set inside [expr {$kind eq $check}]
      continue
    }
    if {!$inside || [string trim $line] eq "" || [regexp {^(Pin|-+$)} [string trim $line]]} continue
    if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*(\((VIOLATED|MET)\))?\s*$} $line -> pin limit value slack]} {
      error "electrical: unread line in the max $check report: $line"
    }
    lappend rows [list $pin $limit $value $slack]
  }
  return $rows
}

# Print the worst slew and capacitance over every pin with their pins, each pin over the slew guard, and each
# pin over its capacitance limit; write the reports to OUT_DIR/STAGE_electrical.rpt. Returns the number of pins
# over the slew guard and the number over their capacitance limit.
proc report_electrical {stage} {
  global out_dir max_slew_ps slew_guard_ps
  set worst [sta::redirect_string_begin; report_check_types -max_slew -max_capacitance -digits 1; sta::redirect_string_end]
  foreach check {slew capacitance} unit {ps fF} {
    set rows [check_rows $worst $check]
    if {[llength $rows] != 1} { error "$stage: the max $check report holds [llength $rows] worst pins, not one" }
    lassign [lindex $rows 0] pin limit value slack
    puts [format "%s: worst %s %.1f %s at %s, limit %.1f %s" $stage $check $value $unit $pin $limit $unit]
  }
  set guard [expr {$max_slew_ps - $slew_guard_ps}]
  set_max_transition $guard [current_design]
  set over [sta::redirect_string_begin; report_check_types -max_slew -max_capacitance -violators -digits 1; sta::redirect_string_end]
  set slew_rows [check_rows $over slew]
  set cap_rows [check_rows $over capacitance]
  set handle [open $out_dir/${stage}_electrical.rpt w]
  puts $handle "# $stage: worst slew and capacitance, then every pin over [format %.1f $guard] ps or its capacitance limit"
  puts $handle "# (written by flow/electrical.tcl)"
  puts $handle $worst
  puts $handle $over
  close $handle
  foreach row [lrange [lsort -real -index 2 -decreasing $slew_rows] 0 9] {
    puts [format "%s: %s at %.1f ps, over the %.1f ps guard" $stage [lindex $row 0] [lindex $row 2] $guard]
  }
  foreach row [lrange $cap_rows 0 9] {
    puts [format "%s: %s at %.1f fF, over its %.1f fF limit" $stage [lindex $row 0] [lindex $row 2] [lindex $row 1]]
  }
  puts [format "%s: %d pins over the %.1f ps slew guard (the kit's %.1f ps less %.1f ps), %d over their capacitance limit" \
    $stage [llength $slew_rows] $guard $max_slew_ps $slew_guard_ps [llength $cap_rows]]
  return [list [llength $slew_rows] [llength $cap_rows]]
}
