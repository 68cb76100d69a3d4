# What one mode's constraints time on the final database
# Run: COVER_MODE=func|shift COVER_CORNER=ss|ff [COVER_SDC=constraints/MODE.sdc] [COVER_ODB=build/irb/final/irb_top.odb]
#      [COVER_SPEF=build/irb/views/irb_top_CORNER.spef] [COVER_OUT=build/irb/coverage] [COVER_STRICT=1]
#      openroad -no_init -exit -threads 4 scripts/timing_coverage.tcl
# Reads the kit's Liberty at the corner, the database, the SPEF and the mode's sign-off constraints as they stand,
# as a flow or model session reads them, and counts the registers, memory macros and clock gates that a clock
# reaches, the ports with a timed path, and the scan enable pins timed from scan_en; it also reports setup and
# hold WNS and TNS and the scan_en worst slack. With COVER_STRICT=1 it fails when a register, macro or clock gate
# has no clock, a port with a path has no timed path, or a scan enable pin is not timed from scan_en.

source flow/settings.tcl
source flow/corners.tcl
set mode [expr {[info exists ::env(COVER_MODE)] ? $::env(COVER_MODE) : "shift"}]
set corner [expr {[info exists ::env(COVER_CORNER)] ? $::env(COVER_CORNER) : "ss"}]
if {$mode ni {func shift} || $corner ni {ss ff}} { error "coverage: COVER_MODE must be func or shift, COVER_CORNER ss or ff" }
set sdc [expr {[info exists ::env(COVER_SDC)] ? $::env(COVER_SDC) : "constraints/$mode.sdc"}]
set odb [expr {[info exists ::env(COVER_ODB)] ? $::env(COVER_ODB) : "build/irb/final/irb_top.odb"}]
set spef [expr {[info exists ::env(COVER_SPEF)] ? $::env(COVER_SPEF) : "build/irb/views/irb_top_$corner.spef"}]
set cover_dir [expr {[info exists ::env(COVER_OUT)] ? $::env(COVER_OUT) : "build/irb/coverage"}]
set strict [expr {[info exists ::env(COVER_STRICT)] && $::env(COVER_STRICT)}]
set label "$mode [string toupper $corner]"
file mkdir $cover_dir
foreach file [list $sdc $odb $spef] {
  if {![file readable $file]} { puts "FAIL coverage $label: cannot read $file"; exit 1 }
}

read_corners $corner
read_db $odb
set ::clock_tree_built 1
read_spef $spef
if {[catch {read_sdc $sdc} message]} { puts "FAIL coverage $label: read_sdc $sdc: $message"; exit 1 }
read_spef $spef
suppress_message STA 1010
puts "coverage: $label, $sdc on $odb with $spef"

proc ps {seconds} { return [format %.2f [sta::time_sta_ui $seconds]] }
# A pin is clocked when the timer carries the clock's active (rising) edge to it. The clock network reaches
# a register behind a clock gate whose enable is held at 1, but OpenSTA passes only the falling edge there.
proc clocked {pin} {
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\^ \(clock (prop|ideal)\)} [$path tag]]} { $paths finish; return 1 }
    }
    $paths finish
  }
  return 0
}

# Registers, memory macros and clock gates, by their masters
sta::worst_slack_cmd max
set counts {}
set missing {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[string match ICG* $master]} {
    set kind gate
    set pins [list [get_pins -of_objects $inst -filter "lib_pin_name == GCLK"]]
  } elseif {[string match fakeram* $master]} {
    set kind macro
    set pins [get_pins -of_objects $inst -filter "lib_pin_name == clk"]
  } elseif {[regexp {^(S?DFF|DHL|DLL|SDF)} $master]} {
    set kind register
    set pins [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
  } else {
    continue
  }
  if {[llength $pins] != 1} { puts "FAIL coverage $label: [get_full_name $inst] ($master) has [llength $pins] clock pins"; exit 1 }
  dict incr counts $kind,all
  if {[clocked [lindex $pins 0]]} {
    dict incr counts $kind,clocked
  } else {
    lappend missing "$kind [get_full_name $inst]"
  }
}
foreach kind {register macro gate} {
  foreach key {all clocked} { if {![dict exists $counts $kind,$key]} { dict set counts $kind,$key 0 } }
}
puts "coverage: $label, registers clocked [dict get $counts register,clocked] of [dict get $counts register,all],\
  memory macros [dict get $counts macro,clocked] of [dict get $counts macro,all],\
  clock gates passing a clock [dict get $counts gate,clocked] of [dict get $counts gate,all]"

# Ports: a port with a path is connected and not constant; timed when some path end from or to it is
# constrained, for setup or for hold
set clock_ports [list core_clk apb_pclk]
set ports_path 0
set ports_timed 0
set untimed {}
set constant {}
set port_lines {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set direction [get_property $port direction]
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0} continue
  set value [sta::pin_sim_logic_value [sta::get_port_pin_error port $port]]
  if {$value in {0 1}} { lappend constant "$name=$value"; continue }
  incr ports_path
  set flag [expr {$direction eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach side {max min} {
    set worst ""
    foreach path_end [find_timing_paths $flag $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      if {[$path_end is_unconstrained]} continue
      set slack [$path_end slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    lappend slacks [expr {$worst eq "" ? "-" : [ps $worst]}]
  }
  lappend port_lines "$name $direction $slacks"
  if {$slacks eq {- -}} { lappend untimed $name } else { incr ports_timed }
}
puts "coverage: $label, ports with a timed path $ports_timed of $ports_path with a path (clock ports aside)"
if {[llength $untimed]} { puts "coverage: $label, untimed ports: [join $untimed { }]" }
if {[llength $constant]} { puts "coverage: $label, constant ports (case analysis or tie cells): [join $constant { }]" }

# scan_en to each scan enable pin: every SE pin of a scan flop and of a clock gate
set se_pins [get_pins -hierarchical */SE]
set se_count [llength $se_pins]
set se_summary {}
foreach side {max min} {
  set ends [find_timing_paths -from [get_ports scan_en] -to $se_pins -path_delay $side \
    -group_path_count [expr {$se_count + 10}] -endpoint_path_count 1 -unique_paths_to_endpoint]
  # A pin timed against both clocks (shift: its own clock's delay, and the bound from the other's) counts once
  set timed_pins {}
  set worst ""
  set worst_pin ""
  foreach path_end $ends {
    if {[$path_end is_unconstrained]} continue
    dict set timed_pins [get_full_name [$path_end pin]] 1
    set slack [$path_end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack; set worst_pin [get_full_name [$path_end pin]] }
  }
  set timed [dict size $timed_pins]
  dict set se_summary $side [list $timed [expr {$worst eq "" ? "-" : [ps $worst]}] $worst_pin]
}
lassign [dict get $se_summary max] se_setup_timed se_setup_worst se_setup_pin
lassign [dict get $se_summary min] se_hold_timed se_hold_worst se_hold_pin
puts "coverage: $label, scan_en timed to $se_setup_timed of $se_count SE pins for setup (worst $se_setup_worst ps at $se_setup_pin),\
  $se_hold_timed for hold (worst $se_hold_worst ps at $se_hold_pin)"

# Whole-mode figures
set figures {}
foreach side {max min} check {setup hold} {
  set wns [sta::worst_slack_cmd $side]
  set tns [sta::total_negative_slack_cmd $side]
  lappend figures "$check WNS [ps $wns] ps TNS [ps $tns] ps"
}
puts "coverage: $label, [join $figures {, }]"
foreach clock {core_clk apb_pclk} {
  if {[info exists ::clock_arrival::chosen]} {
    foreach key [array names ::clock_arrival::chosen $clock,*] { puts "coverage: $label, $clock reference register [lindex [split $key ,] 1]" }
  }
}
foreach side {max min} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 3 -endpoint_path_count 1] {
    puts "coverage: $label, worst [expr {$side eq "max" ? "setup" : "hold"}] [ps [$path_end slack]] ps at [get_full_name [$path_end pin]]"
  }
}

set handle [open $cover_dir/coverage_${mode}_$corner.txt w]
puts $handle "# make coverage (scripts/timing_coverage.tcl): $label, $sdc"
puts $handle "registers [dict get $counts register,clocked] [dict get $counts register,all]"
puts $handle "macros [dict get $counts macro,clocked] [dict get $counts macro,all]"
puts $handle "gates [dict get $counts gate,clocked] [dict get $counts gate,all]"
puts $handle "ports $ports_timed $ports_path"
puts $handle "scan_en_setup $se_setup_timed $se_count $se_setup_worst"
puts $handle "scan_en_hold $se_hold_timed $se_count $se_hold_worst"
foreach line $figures { puts $handle $line }
foreach line $missing { puts $handle "unclocked $line" }
foreach line $constant { puts $handle "constant $line" }
foreach line $port_lines { puts $handle "port $line" }
close $handle

if {$strict} {
  set faults {}
  foreach kind {register macro gate} {
    if {[dict get $counts $kind,clocked] != [dict get $counts $kind,all] || [dict get $counts $kind,all] == 0} {
      lappend faults "[dict get $counts $kind,clocked] of [dict get $counts $kind,all] ${kind}s clocked"
    }
  }
  if {[llength $untimed]} { lappend faults "[llength $untimed] ports untimed" }
  if {"scan_en=0" ni $constant && ($se_setup_timed != $se_count || $se_hold_timed != $se_count)} {
    lappend faults "scan_en timed to $se_setup_timed (setup) and $se_hold_timed (hold) of $se_count SE pins"
  }
  if {[llength $faults]} { puts "FAIL coverage $label: [join $faults {; }]"; exit 1 }
  set scan_enable [expr {"scan_en=0" in $constant ? "scan_en held at 0" : "scan_en timed to every SE pin"}]
  puts "PASS coverage $label: every register, macro and clock gate clocked, every port with a path timed, $scan_enable"
}
exit 0
