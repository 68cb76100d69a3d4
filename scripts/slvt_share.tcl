# SLVT share check
# Run: SLVT_ODB=build/irb/final/irb_top.odb [SLVT_MAX_PCT=35] openroad -no_init -exit scripts/slvt_share.tcl
# Every standard cell counts except fill, decap and taps, which serve no function.

proc fail {message} {
  puts "FAIL slvt_share: $message"
  exit 1
}

set odb [expr {[info exists ::env(SLVT_ODB)] ? $::env(SLVT_ODB) : "build/irb/final/irb_top.odb"}]
set limit [expr {[info exists ::env(SLVT_MAX_PCT)] ? $::env(SLVT_MAX_PCT) : 35}]
if {![file readable $odb]} { fail "cannot read $odb" }
puts "slvt_share: reading $odb"
if {[catch {read_db $odb} message]} { fail "read_db: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$odb holds no block" }

# Count cells by flavour
set counts {L 0 R 0 SL 0 SRAM 0}
set unknown 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    incr unknown
    if {$unknown <= 5} { puts "slvt_share: [$inst getName] has master $name of no known flavour" }
  }
}
if {$unknown} { fail "$unknown cells of no known flavour" }
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} { fail "no standard cells in $odb" }

# Report and judge
dict for {flavour count} $counts {
  puts [format "slvt_share: %-4s %7d cells %6.2f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
set percent [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "slvt_share: %d of %d cells are SLVT, %.2f%% (allowed %s%%)" [dict get $counts SL] $cells $percent $limit]
if {$percent > $limit} { fail [format "%.2f%% is over %s%%" $percent $limit] }
puts [format "PASS slvt_share: %.2f%%" $percent]
