# Clock insertion check
# Run: INSERTION_ODB=build/irb/final/irb_top.odb [INSERTION_SPEF=file] [INSERTION_LIMIT_PS=350]
#      [STREAM_MIN_PS=320] openroad -no_init -exit scripts/insertion_delay.tcl
# Arrivals are taken at SS, midway between the early and late derated arrival, as sign-off takes them.

proc fail {message} {
  puts "FAIL insertion_delay: $message"
  exit 1
}

set odb [expr {[info exists ::env(INSERTION_ODB)] ? $::env(INSERTION_ODB) : "build/irb/final/irb_top.odb"}]
set limit [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 350}]
set stream_min [expr {[info exists ::env(STREAM_MIN_PS)] ? $::env(STREAM_MIN_PS) : 320}]
set report [expr {[info exists ::env(INSERTION_REPORT)] ? $::env(INSERTION_REPORT) : "build/irb/insertion_delay.rpt"}]
if {![file readable $odb]} { fail "cannot read $odb" }

# Read the kit at SS and the routed database
source flow/settings.tcl
source flow/corners.tcl
set_thread_count $threads
read_corners ss
puts "insertion_delay: reading $odb"
if {[catch {read_db $odb} message]} { fail "read_db: $message" }
set block [ord::get_db_block]

# Refuse a database without a tree: the clock port must drive a buffer, not the registers
set port_net [[$block findBTerm core_clk] getNet]
set port_sinks 0
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { incr port_sinks }
}
if {$port_sinks > 1} { fail "core_clk drives $port_sinks clock pins directly, so no tree is built" }

# Refuse a database without routing, since its parasitics would be estimates
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { incr routed }
}
if {$routed == 0} { fail "$odb has no routed signal nets to extract" }

# Constraints with the tree propagated
set ::clock_tree_built 1
if {[catch {read_sdc constraints/func.sdc} message]} { fail "read_sdc: $message" }

# Parasitics from a SPEF or from extraction with the platform's rules
if {[info exists ::env(INSERTION_SPEF)]} {
  if {![file readable $::env(INSERTION_SPEF)]} { fail "cannot read $::env(INSERTION_SPEF)" }
  puts "insertion_delay: reading $::env(INSERTION_SPEF)"
  read_spef $::env(INSERTION_SPEF)
} else {
  puts "insertion_delay: extracting with $platform_dir/rcx_patterns.rules"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

  # Extraction alone leaves the timer unannotated, so pass it through a SPEF
  set spef [file rootname $report].spef
  file mkdir [file dirname $spef]
  write_spef $spef
  read_spef $spef
}

# Every clock net of the tree must carry parasitics
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { incr clock_nets }
}
if {$clock_nets == 0} { fail "no clock nets in $odb" }
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "cannot read the parasitic annotation report"
}
set missing {}
foreach line [split $annotation "\n"] {
  set name [lindex [split [string trim $line] /] 0]
  if {$name eq ""} continue
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} { lappend missing $line }
  }
}
if {[llength $missing]} { fail "[llength $missing] clock drivers have no parasitics, first [lindex $missing 0]" }
puts "insertion_delay: $clock_nets clock nets, $unannotated unannotated drivers, none of them on the clock"

# Register arrivals, macros left out as sign-off leaves them out of the mean
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $latencies core_clk]} { fail "core_clk reaches no register" }
set arrivals {}
dict for {pin corners} [dict get $latencies core_clk] {
  dict set arrivals [sta::get_full_name $pin] [expr {1e12 * [lindex [dict values $corners] 0]}]
}

# Macro clock pins
set macro_arrivals {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name "[$inst getName]/clk"
  set vertex [lindex [[get_pins $name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times core_clk]} { fail "$name is not clocked by core_clk" }
  dict set macro_arrivals $name [expr {1e12 * [lindex [dict values [dict get $times core_clk]] 0]}]
}
if {![dict size $macro_arrivals]} { fail "no macro clock pins found" }

# Stream port registers: ends of paths from the stream inputs and starts of paths to the stream outputs
set stream {}
foreach pin [get_fanout -from [get_ports {ld_valid ld_data[*] res_ready}] -endpoints_only -flat] {
  set clock_pin "[sta::get_full_name [$pin instance]]/CLK"
  if {[dict exists $arrivals $clock_pin]} { dict set stream $clock_pin [dict get $arrivals $clock_pin] }
}
foreach pin [get_fanin -to [get_ports {ld_ready res_valid res_data[*]}] -startpoints_only -flat] {
  set clock_pin "[sta::get_full_name [$pin instance]]/CLK"
  if {[dict exists $arrivals $clock_pin]} { dict set stream $clock_pin [dict get $arrivals $clock_pin] }
}
if {![dict size $stream]} { fail "no stream port registers found" }

# Write every arrival to the report
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle "# core_clk arrival at SS in ps, pin, kind"
foreach {pin time} [lsort -stride 2 -index 1 -real $arrivals] {
  puts $handle [format "%8.1f %s %s" $time $pin [expr {[dict exists $stream $pin] ? "stream" : "register"}]]
}
foreach {pin time} $macro_arrivals {
  puts $handle [format "%8.1f %s macro" $time $pin]
}
close $handle
puts "insertion_delay: every arrival is in $report"

# Summaries and judgement
proc summary {label values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "insertion_delay: %-24s %6d pins  min %6.1f  mean %6.1f  max %6.1f ps" $label [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
summary "registers" [dict values $arrivals]
summary "stream port registers" [dict values $stream]
summary "macros" [dict values $macro_arrivals]
foreach {pin time} $macro_arrivals {
  puts [format "insertion_delay: macro %-32s %6.1f ps" $pin $time]
}
set misses 0
foreach {pin time} [concat $arrivals $macro_arrivals] {
  if {$time > $limit} {
    incr misses
    if {$misses <= 10} { puts [format "insertion_delay: %s at %.1f ps is over %s ps" $pin $time $limit] }
  }
}
set stream_misses 0
foreach {pin time} $stream {
  if {$time < $stream_min || $time > $limit} {
    incr stream_misses
    if {$stream_misses <= 10} { puts [format "insertion_delay: stream register %s at %.1f ps is outside %s to %s ps" $pin $time $stream_min $limit] }
  }
}
if {$misses || $stream_misses} {
  fail "$misses pins over $limit ps, $stream_misses of [dict size $stream] stream port registers outside $stream_min to $limit ps"
}
puts "PASS insertion_delay: every core_clk sink within $limit ps, stream port registers within $stream_min to $limit ps"
