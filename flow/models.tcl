# Late and early Liberty models of one mode and corner, with their clock report
# Run after flow/views.tcl with the same VIEW=MODE_CORNER (func_ss, func_ff, shift_ss, shift_ff). It reads the
# arcs that flow/views.tcl derived from the block and write_timing_model's library, and refers the arcs to the
# pins: it times write_timing_model's model as a reader does, with the specified BUFx2 driving every input
# (clocks too) and the NPU's derates, takes that driver's delay into each pin's capacitance and the clock's
# arrival at each clock pin, and takes them off the block's arcs. The derivation is in the plan, section
# Timing models.
source flow/settings.tcl
source flow/timing_model.tcl
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/irb/views"}]
set view $::env(VIEW)
if {$view ni {func_ss func_ff shift_ss shift_ff}} { error "models: VIEW must be func_ss, func_ff, shift_ss or shift_ff" }
lassign [split $view _] mode corner
set label [string toupper $corner]
set mode_name [dict get {func "functional mode" shift "scan shift"} $mode]

set arcs_file $out_dir/views_${view}_arcs.tcl
set skeleton_file $out_dir/views_${view}_write_timing_model.lib
foreach file [list $arcs_file $skeleton_file] {
  if {![file readable $file]} { error "models: cannot read $file; run flow/views.tcl with VIEW=$view first" }
}
source $arcs_file
set origin [string map {"(flow/views.tcl)" "(flow/views.tcl and flow/models.tcl)"} [dict get $raw origin]]

# Time write_timing_model's model as a reader does: one instance, the clocks propagated from the pins, the
# specified driver on every input and the NPU's own derates
set kit_lib [glob -nocomplain $lib_dir/asap7sc7p5t_INVBUF_LVT_${label}_nldm_*.lib.gz]
if {[llength $kit_lib] != 1} { error "models: no single INVBUF LVT $label library in $lib_dir" }
read_liberty [lindex $kit_lib 0]
read_liberty $skeleton_file
set cell [get_lib_cells */irb_top]
set wrapper_file $out_dir/views_${view}_probe.v
::irb_model::write_wrapper $cell irb_probe u_irb $wrapper_file
read_verilog $wrapper_file
link_design irb_probe
set_cmd_units -time ps -capacitance fF
foreach clock {core_clk apb_pclk} {
  create_clock -name $clock -period 4000 [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_timing_derate -cell_delay -early [dict get $raw derate_early]
set_timing_derate -cell_delay -late [dict get $raw derate_late]
set_timing_derate -net_delay -early [dict get $raw derate_early]
set_timing_derate -net_delay -late [dict get $raw derate_late]
set_input_delay 0 -clock core_clk [all_inputs -no_clocks]
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# The driver's delay into each input pin, and each clock's arrival at its pin, in ps
set drive {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {VDD VSS}} continue
  set pin [get_pins u_irb/$name]
  foreach rf {rise fall} {
    foreach side {min max} {
      set arrival [::irb_model::pin_arrival $pin $rf $side]
      if {$arrival eq ""} { error "models: no $rf $side arrival at $name" }
      if {[sta::is_clock_src [::irb_model::port_pin $port]]} {
        set arrival [expr {$arrival - [[sta::find_clock $name] time $rf]}]
      }
      dict set drive $name $rf $side [::irb_model::ps $arrival]
    }
  }
}

# Refer the block's arcs to the pins. Setup takes off the late driver delay and adds the early clock
# arrival at the pin (not on a path that ignores clock latency); hold adds the early driver delay and takes
# off the late clock arrival; outputs and clock insertions take off the clock's arrival at the pin.
# A pin timed against one clock both ways (scan_en in shift: clocked from that clock's own delay, and under
# the bound on the other clock's delay) gets one arc for both. With arc X, a reader's slack of each kind is
# the block's slack S plus (that kind's own referred arc A) minus X, so X = min(S + A over the kinds) minus
# min(S over the kinds) makes the reader's worst slack the block's worst (the plan, section Timing models).
set inputs {}
dict for {name clocks} [dict get $raw inputs] {
  dict for {clock checks} $clocks {
    dict for {check edges} $checks {
      dict for {rf kinds} $edges {
        set referred {}
        dict for {kind raw_value} $kinds {
          if {$check eq "setup"} {
            dict set referred $kind [expr {$raw_value - [dict get $drive $name $rf max] + ($kind eq "clocked" ? [dict get $drive $clock rise min] : 0.0)}]
          } else {
            dict set referred $kind [expr {$raw_value + [dict get $drive $name $rf min] - ($kind eq "clocked" ? [dict get $drive $clock rise max] : 0.0)}]
          }
        }
        if {[dict size $referred] == 1} {
          set value [lindex [dict values $referred] 0]
        } else {
          set sums {}
          set worst {}
          dict for {kind arc} $referred {
            set slack [dict get $raw input_slacks $name $clock $check $rf $kind]
            lappend sums [expr {$slack + $arc}]
            lappend worst $slack
          }
          set value [expr {[tcl::mathfunc::min {*}$sums] - [tcl::mathfunc::min {*}$worst]}]
          puts [format "models: %s %s %s %s: one arc %.2f ps for %s" $name $clock $check $rf $value \
            [join [lmap {kind arc} $referred {format "%s %.2f ps at slack %.2f" $kind $arc [dict get $raw input_slacks $name $clock $check $rf $kind]}] ", "]]
        }
        dict set inputs $name $clock $check $rf $value
      }
    }
  }
}
set outputs {}
dict for {name clocks} [dict get $raw outputs] {
  dict for {clock kinds} $clocks {
    dict for {kind edges} $kinds {
      dict for {rf raw_value} $edges {
        set side [expr {$kind eq "late" ? "max" : "min"}]
        dict set outputs $name $clock $kind $rf [expr {$raw_value - [dict get $drive $clock rise $side]}]
      }
    }
  }
}
set sinks {}
dict for {clock edges} [dict get $raw sinks] {
  dict for {rf kinds} $edges {
    dict for {kind pins} $kinds {
      set side [expr {$kind eq "late" ? "max" : "min"}]
      set at_pin [dict get $drive $clock $rf $side]
      dict set sinks $clock $rf $kind [dict map {pin value} $pins {expr {$value - $at_pin}}]
    }
  }
}

# Write the two models
set skeleton [::irb_model::read_text $skeleton_file]
foreach kind {late early} {
  set side [dict get {late "late (max)" early "early (min)"} $kind]
  set read_as [dict get {late "-max" early "-min"} $kind]
  set library $views_dir/irb_top_${view}_$kind.lib
  set text [::irb_model::compose $kind irb_top_${view}_$kind $skeleton $inputs $outputs $sinks [dict get $raw load_ff] \
    [dict get $raw derate_$kind] [dict get $raw max_slew]]
  ::irb_model::write_text $library "/* irb_top timing model, $mode_name at $label, $side arcs with the block's on-chip variation, from the pins; read with read_liberty $read_as beside the [dict get {late early early late} $kind] model; written by $origin */\n$text\n"
  puts "models: wrote $library"
}

# Report the clock insertion from the pin, as the models' arcs take it: by group, midway between early and
# late for the mean that the port budgets refer to, and the reference register of the block's constraints
set stream {}
foreach pin [dict get $raw stream] { dict set stream $pin 1 }
set macros {}
foreach pin [dict get $raw macros] { dict set macros $pin 1 }
set groups {}
foreach clock {core_clk apb_pclk} {
  dict for {pin early} [dict get $sinks $clock rise early] {
    set value [list [expr {($early + [dict get $sinks $clock rise late $pin]) / 2}] $early [dict get $sinks $clock rise late $pin]]
    if {[dict exists $macros $pin]} {
      dict lappend groups macros $value
      continue
    }
    dict lappend groups $clock $value
    if {[dict exists $stream $pin]} { dict lappend groups stream $value }
  }
}
set report "# irb_top clock insertion at $label in ps, $mode_name, from the clock pin driven by the specified BUFx2, written by $origin\n"
append report "# group pins min mean max early_mean late_mean (min, mean and max midway between early and late)\n"
foreach {group name} {core_clk "core_clk registers" stream "stream port registers" macros "core_clk macros" apb_pclk "apb_pclk registers"} {
  set values [dict get $groups $group]
  set mids [lmap value $values {lindex $value 0}]
  set count [llength $values]
  set line [format "%-22s %6d %7.1f %7.1f %7.1f %7.1f %7.1f" [string map {" " _} $name] $count [tcl::mathfunc::min {*}$mids] \
    [expr {[tcl::mathop::+ {*}$mids] / $count}] [tcl::mathfunc::max {*}$mids] \
    [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 1}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 2}]] / $count}]]
  append report "$line\n"
  puts "models: $label $line"
}
append report "# clock pin early late: the clock's arrival at the pin behind the specified BUFx2, from its edge at the port\n"
foreach clock {core_clk apb_pclk} {
  append report [format "pin %-12s %7.2f %7.2f\n" $clock [dict get $drive $clock rise min] [dict get $drive $clock rise max]]
}
append report "# reference clock early late: the register nearest the mean that the block's constraints refer the port budgets to\n"
dict for {clock pin} [dict get $raw references] {
  set line [format "reference %-12s %7.2f %7.2f %s" $clock [dict get $sinks $clock rise early $pin] [dict get $sinks $clock rise late $pin] $pin]
  append report "$line\n"
  puts "models: $label $line"
}
foreach kind {early late} {
  foreach clock {core_clk apb_pclk} {
    set values [dict values [dict get $sinks $clock rise $kind]]
    append report [format "# %s model %s clock tree path, rise: min %.1f max %.1f\n" $kind $clock [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
::irb_model::write_text $views_dir/irb_top_${view}_clock.rpt $report
puts "models: wrote $views_dir/irb_top_${view}_clock.rpt"
