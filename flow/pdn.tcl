# Power grid
source flow/common.tcl
read_kit
read_db $out_dir/2_floorplan.odb

# Supplies
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, a mesh on M5 and M6, and M7 straps that are the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $mesh_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $mesh_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width \
  -spacing [expr {$strap_m7_pitch / 2 - $strap_m7_width}] -pitch $strap_m7_pitch -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts as the deck wants
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $cut_pitch_m6_m7 $cut_pitch_m6_m7]

# Macros: their M4 pins meet the M5 mesh that crosses them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Stop on a supply that the grid does not reach
require_supplies pdn
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out_dir/pdn_$net.rpt
}
puts "pdn: VDD and VSS reach every instance"

save_stage 3_pdn
