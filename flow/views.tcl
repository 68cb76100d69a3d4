# Hand-off views
# VIEW=abstract writes the LEF, netlist, SPEF and SDC copies; VIEW=ss or VIEW=ff writes that corner's Liberty.
source flow/common.tcl
source flow/corners.tcl
set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "build/irb/final"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/irb/views"}]
file mkdir $views_dir
set view $::env(VIEW)

if {$view eq "abstract"} {
  read_corners ss
  read_db $final_dir/irb_top.odb

  # Obstruct every layer that the block uses, leaving the pins open
  write_abstract_lef -bloat_occupied_layers $views_dir/irb_top.lef

  # Copy the final extraction, the netlist and the constraints of both modes
  file copy -force $out_dir/final.spef $views_dir/irb_top.spef
  file copy -force $final_dir/irb_top.v $views_dir/irb_top.v
  file copy -force constraints/func.sdc $views_dir/irb_top_func.sdc
  file copy -force constraints/shift.sdc $views_dir/irb_top_shift.sdc
  puts "views: wrote the LEF, SPEF, netlist and SDC into $views_dir"
  exit
}

# One corner a session, or the fast view takes the slow clock-to-output
if {$view ni {ss ff}} { error "views: VIEW must be abstract, ss or ff" }
read_corners $view
read_db $final_dir/irb_top.odb

# Drop the clock ports' driving cell, which would count into every arc of the model
set handle [open constraints/func.sdc]
set text [read $handle]
close $handle
set replaced [regsub {(set_driving_cell [^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text]
if {$replaced != 1} { error "views: found no set_driving_cell on all inputs in constraints/func.sdc" }
set model_sdc $out_dir/views_func_$view.sdc
set handle [open $model_sdc w]
puts -nonewline $handle $text
close $handle

# Read the parasitics again after the constraints, whose loads would otherwise be timed wrongly
read_spef $views_dir/irb_top.spef
set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $views_dir/irb_top.spef
write_timing_model -library_name irb_top_$view -cell_name irb_top $views_dir/irb_top_$view.lib
puts "views: wrote $views_dir/irb_top_$view.lib"
