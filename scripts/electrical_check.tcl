# Project check: slew and capacitance of every pin of the final database at SS, on the flow's final extraction,
# with the functional constraints. It fails on a pin over the flow's slew guard under the kit's limit
# (flow/electrical.tcl) or over its capacitance limit, and on anything it cannot read.
# ELECTRICAL_FAULT=1 plants a fault first: every scan_en leaf buffer is swapped to BUFx2, which the check must
# fail (make electrical-faults).
source flow/common.tcl
source flow/electrical.tcl
set ::clock_tree_built 1
foreach name {ELECTRICAL_ODB ELECTRICAL_SPEF ELECTRICAL_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL electrical: $name is not set"
    exit 1
  }
}
foreach file [list $::env(ELECTRICAL_ODB) $::env(ELECTRICAL_SPEF)] {
  if {![file exists $file]} {
    puts "FAIL electrical: no $file"
    exit 1
  }
}
set out_dir $::env(ELECTRICAL_OUT)
file mkdir $out_dir
set sdc_file constraints/func.sdc
open_stage $::env(ELECTRICAL_ODB)
if {[info exists ::env(ELECTRICAL_FAULT)] && $::env(ELECTRICAL_FAULT)} {
  set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_enable_leaf* [$inst getName]]} {
      $inst swapMaster $weak
      incr swapped
    }
  }
  puts "electrical: fault planted, $swapped scan_en leaf buffers swapped to BUFx2_ASAP7_75t_R"
  if {$swapped == 0} {
    puts "FAIL electrical: no scan_en leaf buffer to plant the fault on"
    exit 1
  }
}
read_spef $::env(ELECTRICAL_SPEF)
if {[catch {
  scan_enable_slew check [get_pins -hierarchical */SE]
  lassign [report_electrical check] slew_over cap_over
} message]} {
  puts "FAIL electrical: $message"
  exit 1
}
if {$slew_over || $cap_over} {
  puts "FAIL electrical: $slew_over pins over the slew guard, $cap_over over their capacitance limit (SS)"
  exit 1
}
puts "PASS electrical: no pin over the [format %.1f [expr {$max_slew_ps - $slew_guard_ps}]] ps slew guard or its capacitance limit (SS)"
