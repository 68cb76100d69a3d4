# Core utilization check
# Run: UTILIZATION_ODB=build/irb/final/irb_top.odb [UTILIZATION_MAX_PCT=70] openroad -no_init -exit scripts/utilization.tcl
# Cells, taps and macros count over the core area; fill and decap cells do not.

proc fail {message} {
  puts "FAIL utilization: $message"
  exit 1
}

set odb [expr {[info exists ::env(UTILIZATION_ODB)] ? $::env(UTILIZATION_ODB) : "build/irb/final/irb_top.odb"}]
set limit [expr {[info exists ::env(UTILIZATION_MAX_PCT)] ? $::env(UTILIZATION_MAX_PCT) : 70}]
set floor [expr {[info exists ::env(UTILIZATION_MIN_PCT)] ? $::env(UTILIZATION_MIN_PCT) : 50}]
if {![file readable $odb]} { fail "cannot read $odb" }
puts "utilization: reading $odb"
if {[catch {read_db $odb} message]} { fail "read_db: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$odb holds no block" }

# Sum the areas by kind
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} { fail "the core has no area" }
set areas {cells 0.0 taps 0.0 macros 0.0 fill 0.0}
set counts {cells 0 taps 0 macros 0 fill 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match TAPCELL* $name]} {
    set kind taps
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    set kind fill
  } else {
    set kind cells
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} { fail "[$inst getName] is not placed" }
  dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr counts $kind
}
if {[dict get $counts cells] == 0} { fail "no standard cells in $odb" }

# Report and judge
foreach kind {cells taps macros fill} {
  puts [format "utilization: %-6s %7d instances %10.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set percent [expr {100.0 * $used / $core_area}]
puts [format "utilization: core %.1f um2, used %.1f um2, %.2f%% (allowed %s%% to %s%%)" $core_area $used $percent $floor $limit]
if {$percent > $limit} { fail [format "%.2f%% is over %s%%" $percent $limit] }
if {$percent < $floor} { fail [format "%.2f%% is under %s%%" $percent $floor] }
puts [format "PASS utilization: %.2f%%" $percent]
