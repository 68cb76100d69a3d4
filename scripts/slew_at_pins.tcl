# The flow's slew at named pins of the final database, on the flow's final extraction, with the functional
# constraints at SS: to set beside sign-off's slew at the same pins (the run records compare the two).
# SLEW_ODB, SLEW_SPEF: the database and its extraction; SLEW_PINS: a file with one pin name or pattern per line
# (a pattern such as */SE is matched through the hierarchy).
source flow/common.tcl
set ::clock_tree_built 1
foreach name {SLEW_ODB SLEW_SPEF SLEW_PINS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL slew_at_pins: $name is not set or names no file"
    exit 1
  }
}
set sdc_file constraints/func.sdc
open_stage $::env(SLEW_ODB)
read_spef $::env(SLEW_SPEF)
set handle [open $::env(SLEW_PINS)]
set names [split [string trim [read $handle]] \n]
close $handle
if {$names eq {}} {
  puts "FAIL slew_at_pins: no pin named"
  exit 1
}
foreach name $names {
  set pins [get_pins -quiet -hierarchical $name]
  if {$pins eq {}} {
    puts "FAIL slew_at_pins: no pin $name"
    exit 1
  }
  foreach pin $pins {
    puts [format "slew: %s %.2f ps" [get_full_name $pin] [get_property $pin slew_max]]
  }
}
