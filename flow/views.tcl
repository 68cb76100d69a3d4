# Hand-off views
# VIEW=abstract writes the LEF, the netlist, both SPEF files and the SDC of each mode; VIEW=MODE_CORNER (func_ss,
# func_ff, shift_ss, shift_ff) derives the arcs of that mode and corner from the block, which flow/models.tcl turns
# into the late and the early Liberty model and the clock report.
source flow/common.tcl
source flow/corners.tcl
source flow/timing_model.tcl
set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "build/irb/final"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/irb/views"}]
file mkdir $views_dir
set view $::env(VIEW)
if {$view ni {abstract func_ss func_ff shift_ss shift_ff}} { error "views: VIEW must be abstract, func_ss, func_ff, shift_ss or shift_ff" }

# Name the run in each view's header. Without VIEWS_RUN the run of the committed LEF is kept, so that a
# rebuild of the same database writes the committed views again byte for byte. A new final database
# therefore needs VIEWS_RUN, or its views carry the old run's name until the rebuilt check stops them.
set run unnamed
if {[info exists ::env(VIEWS_RUN)] && $::env(VIEWS_RUN) ne ""} {
  set run $::env(VIEWS_RUN)
} elseif {[file readable views/irb_top.lef]} {
  set handle [open views/irb_top.lef]
  regexp {final database of run (\S+)} [read $handle] -> run
  close $handle
}
set origin "make views (flow/views.tcl) from the final database of run $run"
puts "views: $view view of run $run from $final_dir"


# Die minus holes, as rectangles in database units: one slab per run of x, merged across equal slabs
proc subtract_holes {box holes} {
  lassign $box x0 y0 x1 y1
  set xs [list $x0 $x1]
  foreach hole $holes {
    lassign $hole left bottom right top
    lappend xs [expr {max($x0, $left)}] [expr {min($x1, $right)}]
  }
  set xs [lsort -integer -unique $xs]
  set rects {}
  set open_free {}
  set open_start $x0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach hole $holes {
      lassign $hole hole_left hole_bottom hole_right hole_top
      if {$hole_left <= $left && $hole_right >= $right} {
        lappend spans [list [expr {max($y0, $hole_bottom)}] [expr {min($y1, $hole_top)}]]
      }
    }
    set free {}
    set y $y0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span bottom top
      if {$bottom > $y} { lappend free [list $y $bottom] }
      set y [expr {max($y, $top)}]
    }
    if {$y < $y1} { lappend free [list $y $y1] }
    if {$free ne $open_free} {
      foreach span $open_free { lappend rects [list $open_start [lindex $span 0] $left [lindex $span 1]] }
      set open_free $free
      set open_start $left
    }
  }
  foreach span $open_free { lappend rects [list $open_start [lindex $span 0] $x1 [lindex $span 1]] }
  return $rects
}

if {$view eq "abstract"} {
  read_corners ss
  read_db $final_dir/irb_top.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

  # Take the pins from the tool's abstract
  set draft $out_dir/views_abstract_draft.lef
  write_abstract_lef -bloat_occupied_layers $draft
  set draft_text [::irb_model::read_text $draft]
  set obs_at [string first "\n  OBS\n" $draft_text]
  if {$obs_at < 0} { error "views: no OBS section in $draft" }
  set pins_text [string range $draft_text 0 $obs_at]

  # Collect the pin shapes by layer. A signal pin's hole is wider than the pin along the edge by the
  # kit's wide-metal spacing on M4 and M5, which the router applies to the obstruction (DRT-0073 with less).
  # It is no wider and no deeper, because the block's own wires run on the next tracks and just inside the edge.
  set clearance [expr {round(0.072 * $dbu)}]
  set holes {}
  set pin_count 0
  set use SIGNAL
  set layer ""
  foreach line [split $pins_text "\n"] {
    if {[regexp {^  PIN (\S+)} $line]} {
      incr pin_count
      set use SIGNAL
    } elseif {[regexp {^\s+USE (\S+) ;} $line -> use]} {
    } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    } elseif {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> left bottom right top]} {
      set rect {}
      foreach value [list $left $bottom $right $top] { lappend rect [expr {round($value * $dbu)}] }
      if {$use eq "SIGNAL"} {
        lassign $rect left bottom right top
        if {$left == [$die xMin] || $right == [$die xMax]} {
          set bottom [expr {max([$die yMin], $bottom - $clearance)}]
          set top [expr {min([$die yMax], $top + $clearance)}]
        }
        if {$bottom == [$die yMin] || $top == [$die yMax]} {
          set left [expr {max([$die xMin], $left - $clearance)}]
          set right [expr {min([$die xMax], $right + $clearance)}]
        }
        set rect [list $left $bottom $right $top]
      }
      dict lappend holes $layer $rect
    }
  }
  set bterm_count [llength [$block getBTerms]]
  if {$pin_count != $bterm_count} { error "views: the abstract has $pin_count pins, the database $bterm_count" }

  # Obstruct M1 to M7 over the whole die apart from the pins, and leave M8 and M9 to the NPU's grid
  set obs "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set layer_holes [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]
    append obs "    LAYER $layer ;\n"
    foreach rect [subtract_holes $die_box $layer_holes] {
      lassign $rect left bottom right top
      append obs [format "      RECT %.3f %.3f %.3f %.3f ;\n" \
        [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($right) / $dbu}] [expr {double($top) / $dbu}]]
    }
  }
  append obs "  END\nEND irb_top\n\nEND LIBRARY\n"
  ::irb_model::write_text $views_dir/irb_top.lef "# irb_top abstract, written by $origin\n$pins_text$obs"
  puts "views: wrote $views_dir/irb_top.lef with $pin_count pins"

  # Copy the final extraction for each corner, the netlist and the constraints of both modes. The kit
  # ships one set of extraction rules, which sign-off uses at SS and FF alike, so both files hold it.
  foreach corner {ss ff} {
    file copy -force $out_dir/final.spef $views_dir/irb_top_$corner.spef
  }
  file copy -force $final_dir/irb_top.v $views_dir/irb_top.v
  file copy -force constraints/func.sdc $views_dir/irb_top_func.sdc
  file copy -force constraints/shift.sdc $views_dir/irb_top_shift.sdc
  puts "views: wrote the SS and FF SPEF, the netlist and both SDC files into $views_dir"
  exit
}

# One mode and one corner a session, or the fast view takes the slow clock-to-output
lassign [split $view _] mode corner
set label [string toupper $corner]
set mode_name [dict get {func "functional mode" shift "scan shift"} $mode]
read_corners $corner
read_db $final_dir/irb_top.odb

# The sign-off constraints as they stand, derates and port drivers included. The parasitics are read
# again after the constraints, whose loads would otherwise be timed wrongly.
set sdc constraints/$mode.sdc
set sdc_text [::irb_model::read_text $sdc]
set spef $views_dir/irb_top_$corner.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
# The clocks share no period and every path between them is bounded by an exception
suppress_message STA 1010

# The figures that the models take from the constraints and the kit
if {![regexp {\nset_load ([0-9.]+) \[all_outputs\]} $sdc_text -> load_ff]} { error "views: no set_load on all outputs in $sdc" }
foreach kind {early late} {
  if {![regexp "\nset_timing_derate -cell_delay -$kind (\[0-9.\]+)\n" $sdc_text -> derate($kind)]} { error "views: no $kind cell derate in $sdc" }
}
set kit_lib [glob -nocomplain $lib_dir/asap7sc7p5t_INVBUF_LVT_${label}_nldm_*.lib.gz]
if {[llength $kit_lib] != 1} { error "views: no single INVBUF LVT $label library in $lib_dir" }
if {![regexp {default_max_transition : ([0-9.]+);} [exec zcat [lindex $kit_lib 0]] -> max_slew]} { error "views: no default_max_transition in $kit_lib" }

# Read every arc off the block's own derated paths (flow/timing_model.tcl; derivation in the plan)
set clock_pins [::irb_model::clock_pin_arrivals]
lassign [::irb_model::input_arcs $clock_pins] inputs input_slacks
set outputs [::irb_model::output_arcs $clock_pins]
set sinks [::irb_model::sink_insertions $clock_pins]
puts "views: $view arcs derived from the block at [dict size $inputs] inputs and [dict size $outputs] outputs"

# write_timing_model gives ports, capacitances, bus types and the output tables' load axis and slews
write_timing_model -library_name irb_top_$view -cell_name irb_top $out_dir/views_${view}_write_timing_model.lib

# Keep what flow/models.tcl needs to refer the arcs to the pins and to write the models and the clock report
source flow/stream.tcl
set stream_pins [lmap pin [stream_clock_pins] {get_full_name $pin}]
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_pins "[$inst getName]/clk" }
}
set references {}
foreach clock {core_clk apb_pclk} {
  set chosen [array names ::clock_arrival::chosen "$clock,*"]
  if {[llength $chosen] != 1} { error "views: the constraints chose [llength $chosen] reference registers for $clock" }
  dict set references $clock [string range [lindex $chosen 0] [string length "$clock,"] end]
}
set raw [dict create mode $mode corner $corner origin $origin inputs $inputs input_slacks $input_slacks outputs $outputs sinks $sinks \
  load_ff $load_ff derate_early $derate(early) derate_late $derate(late) max_slew $max_slew \
  stream $stream_pins macros $macro_pins references $references]
::irb_model::write_text $out_dir/views_${view}_arcs.tcl "# Arcs of the block at $label, $mode_name, from the clock's edge and the input delay, written by $origin\n[list set raw $raw]\n"
puts "views: wrote $out_dir/views_${view}_arcs.tcl and $out_dir/views_${view}_write_timing_model.lib"
