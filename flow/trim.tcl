# Stream clock trim and flavour repair of the last hold or setup misses
source flow/common.tcl
source flow/corners.tcl
source flow/extract.tcl
source flow/stream.tcl
source flow/flavour.tcl
source flow/electrical.tcl
set corners {ss ff}
set ::clock_tree_built 1
set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "build/irb/final"}]
file mkdir $final_dir
open_corners $out_dir/11_eco.odb $corners
foreach corner $corners {
  read_spef -corner $corner $out_dir/11_eco.spef
}
report_corners trim_start $corners

# Move each stream leaf into the window by the flavour of its delay buffer; wires stay as routed
set stream_pins [stream_clock_pins]
stream_summary trim_start $stream_pins
trim_stream_buffers trim $stream_pins
trim_stream_parents trim $stream_pins
stream_summary trim $stream_pins
flavour_repair trim
report_corners trim $corners

# Write the final database, its DEF and the netlist without fill and taps
write_db $final_dir/irb_top.odb
write_def $final_dir/irb_top.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $final_dir/irb_top.v
puts "trim: wrote $final_dir/irb_top.odb, .def and .v"

# Report the final database on its own extraction
extract_routed final
foreach corner $corners {
  read_spef -corner $corner $out_dir/final.spef
}
report_corners final $corners
stream_summary final $stream_pins
# The ECO holds register clock pins to 55 ps at SS, stream registers to 65 ps (flow/eco.tcl)
set slow_pins 0
set stream_slow 0
set stream_worst 0.0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == CLK"] {
  set slew [get_property $pin slew_max]
  if {$pin in $stream_pins} {
    set stream_worst [expr {max($stream_worst, $slew)}]
    if {$slew > 55.0} { incr stream_slow }
  } elseif {$slew > 55.0} {
    incr slow_pins
  }
}
puts "final: $slow_pins register clock pins over 55 ps, stream registers aside"
puts [format "final: %d stream register clock pins over 55 ps, the slowest at %.1f ps" $stream_slow $stream_worst]
set report $out_dir/final_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area

# Slew and capacitance on the final extraction, after the reports above, since this sets the slew guard
scan_enable_slew final [get_pins -hierarchical */SE]
report_electrical final
