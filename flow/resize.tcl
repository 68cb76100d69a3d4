# Repair after global placement
source flow/common.tcl
open_stage $out_dir/4_place_global.odb
estimate_parasitics -placement

# Fix slew, capacitance, fanout and long wires
# Under its case analysis scan_en would keep all of its 12,000 loads on one net, so free it for this step.
# Repair to 70% of the slew limit: long branches that met the limit on this estimate came out over it once
# routed (the scan enable of u_load's clock gate at 365 ps in run e2).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30 -verbose
set_case_analysis 0 [get_ports scan_en]

# Repair setup at the slow corner, derates and uncertainty included
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose

global_connect
require_supplies resize
save_stage 5_resize
