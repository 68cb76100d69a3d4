# Extraction of a routed database

# The technology LEF gives the cuts no resistance; take the values that sign-off extracts with
set cut_ohms {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# Extract and write the SPEF; write the database first, since extraction drops the router's patches
proc extract_routed {name} {
  global cut_ohms platform_dir out_dir
  dict for {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/$name.spef
  puts "wrote $out_dir/$name.spef"
}
