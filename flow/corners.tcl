# Slow and fast corners for the clock tree and later stages

# Read the kit at the named corners; the macros have only a typical view, read for each
proc read_corners {corners} {
  global platform_dir lib_dir vt_flavours macro_masters
  source $platform_dir/liberty_suppressions.tcl
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    set kit_corner [string toupper $corner]
    foreach vt $vt_flavours {
      set tag [dict get {L LVT R RVT SL SLVT} $vt]
      foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${tag}_${kit_corner}_nldm_$release
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

# Open a database at the named corners with the functional constraints
proc open_corners {odb corners} {
  global platform_dir dont_use signal_layers clock_layers layer_adjustment
  read_corners $corners
  read_db $odb
  read_sdc constraints/func.sdc
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
  set_dont_use $dont_use
}

# Worst setup and hold slack and total negative slack at each corner
proc report_corners {stage corners} {
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set setup [sta::worst_slack_scene $scene max]
    set hold [sta::worst_slack_scene $scene min]
    set setup_tns [sta::total_negative_slack_scene_cmd $scene max]
    set hold_tns [sta::total_negative_slack_scene_cmd $scene min]
    puts [format "%s: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $corner \
      [sta::time_sta_ui $setup] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold] [sta::time_sta_ui $hold_tns]]
  }
}
