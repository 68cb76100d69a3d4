# Global placement
source flow/common.tcl
source flow/scan.tcl
open_stage $out_dir/3_pdn.odb
require_constrained place_global
require_legal_macros place_global

# Drop synthesis buffers and buffer the ports
# Free scan_en from its case analysis meanwhile, or buffer_ports passes over it.
unset_case_analysis [get_ports scan_en]
remove_buffers
buffer_ports
set_case_analysis 0 [get_ports scan_en]

# Place for timing
set mode [expr {$place_timing_driven ? "-timing_driven" : ""}]
global_placement {*}$mode -density $place_density -pad_left $place_pad -pad_right $place_pad

# Drop the channel density limits, which only global placement honours and which stall the legalizer
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

# Stitch the scan chains by placement and buffer their ports
stitch_scan_chains
buffer_scan_ports

# Legalize, so that keep-outs and rows can be checked on this database
detailed_placement
global_connect
require_supplies place_global
require_legal_macros place_global
require_constrained place_global

# Report the placed timing
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_place_global
