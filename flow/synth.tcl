# Synthesis
yosys -import
source flow/settings.tcl
file mkdir $out_dir

# Collect the libraries at the slow corner
set cell_libs {}
foreach vt $vt_flavours {
  set tag [dict get {L LVT R RVT SL SLVT} $vt]
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${tag}_SS_nldm_2*.lib*]
  }
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
set primary [lindex $vt_flavours 0]
set seq_lib $lib_dir/asap7sc7p5t_SEQ_[dict get {L LVT R RVT SL SLVT} $primary]_SS_nldm_220123.lib

# Read cells and macros as black boxes
foreach lib $cell_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach macro $macro_masters {
  read_liberty -overwrite -setattr liberty_cell -lib $lib_dir/$macro.lib
}

# Elaborate the RTL, package first
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set sources [list $rtl_dir/irb_pkg.sv]
foreach file [lsort [glob $rtl_dir/*.sv]] {
  if {$file ni $sources} { lappend sources $file }
}
puts "synth: reading [llength $sources] files"
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top {*}$sources
setattr -unset init
hierarchy -check -top $top

# Flatten and map the words, with parallel-prefix carry chains
set extra_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -flatten -top $top -run :fine -noabc -extra-map $extra_map
synth -top $top -run fine: -noabc -extra-map $extra_map
chformal -remove
delete t:\$print

# Name each flop after its register, to help equivalence
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Remove flops whose next state is a constant; they serve no function
opt_dff -sat
opt_clean

# Map latches and flops; DFFHQx4 has no scan twin
techmap -map $platform_dir/yoSys/cells_latch_$primary.v
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# Map the logic for delay over every flavour
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary"
puts $handle "set_load 3.898"
close $handle
set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}
set abc_args {}
foreach lib $cell_libs {
  regexp {_(LVT|RVT|SLVT)_} $lib -> tag
  if {[dict get {LVT L RVT R SLVT SL} $tag] in $abc_flavours} { lappend abc_args -liberty $lib }
}
abc -script $abc_script {*}$abc_args {*}$dont_use_args -constr $constraints -D $synth_period_ps

# Clean up and tie constants, one tie cell for each constant load so that each sits beside its load
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L

# Replace the flops that the logic mapping left with a tied D by ties of their own; those the checks above miss
# hold a sync reset to the same value as their only other input
set flop_cell DFFHQNx1_ASAP7_75t_$primary
foreach {tie define} [list TIELOx1_ASAP7_75t_$primary TIED_LOW TIEHIx1_ASAP7_75t_$primary TIED_HIGH] {
  select -set constant_flops t:$tie %co2 t:$flop_cell %i
  select -set constant_ties @constant_flops %ci2 t:$tie %i
  tee -q -o $out_dir/constant_flops_$define.txt select -list @constant_flops
  techmap -D $define -map flow/constant_flop_map.v @constant_flops
  delete @constant_ties
}
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_$primary A Y

# Report and write the netlist
set stat_args $lib_args
foreach macro $macro_masters {
  lappend stat_args -liberty $lib_dir/$macro.lib
}
tee -o $out_dir/synth_check.txt check
tee -o $out_dir/synth_stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noexpr -nohex -nodec $out_dir/synth.v
puts "synth: wrote $out_dir/synth.v"
