# Libraries and checks shared by the OpenROAD stages
source flow/settings.tcl
set_thread_count $threads
file mkdir $out_dir

# Read the kit at the slow corner
proc read_kit {} {
  global platform_dir lib_dir vt_flavours macro_masters
  source $platform_dir/liberty_suppressions.tcl
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach vt $vt_flavours {
    set tag [dict get {L LVT R RVT SL SLVT} $vt]
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${tag}_SS_nldm_2*.lib*]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
  }
}

# Open a stage's database with the functional constraints
proc open_stage {odb} {
  global platform_dir dont_use signal_layers clock_layers layer_adjustment sdc_file
  read_kit
  read_db $odb
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
  set_dont_use $dont_use
}

# Stop on an endpoint that no constraint reaches
proc require_constrained {stage} {
  global out_dir
  set checks {-unconstrained_endpoints -no_clock -multiple_clock -no_input_delay -no_output_delay -loops -generated_clocks}
  if {![check_setup {*}$checks]} {
    check_setup -verbose {*}$checks > $out_dir/${stage}_check_setup.txt
    error "$stage: check_setup failed, see $out_dir/${stage}_check_setup.txt"
  }
  puts "$stage: every endpoint is constrained"
}

# Stop on a supply pin that reaches no net
proc require_supplies {stage} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} { puts "$stage: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
      }
    }
  }
  if {$open} { error "$stage: $open supply pins are unconnected" }
  puts "$stage: every supply pin is connected"
}

# Write the stage's database
proc save_stage {name} {
  global out_dir
  write_db $out_dir/$name.odb
  puts "saved $out_dir/$name.odb"
}

# Stop on a macro that overlaps another, leaves the core or the grids
proc require_legal_macros {stage} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set bad 0
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "$stage: macro $name is [$inst getPlacementStatus], not fixed"
      incr bad
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "$stage: macro $name leaves the core"
      incr bad
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      puts "$stage: macro $name is off the manufacturing grid"
      incr bad
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "$stage: macros $name and $other overlap"
        incr bad
      }
    }
    lappend boxes $name $box
  }
  if {$bad} { error "$stage: $bad illegal macro placements" }
  puts "$stage: every macro is fixed inside the core, on grid, without overlap"
}
