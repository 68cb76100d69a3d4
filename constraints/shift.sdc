# Bonette-IRB scan shift mode
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# Fail on a name that matches nothing
proc irb_get {command patterns} {
  set found {}
  foreach pattern $patterns {
    set matched [$command -quiet $pattern]
    if {[llength $matched] == 0} {
      error "constraints: $command $pattern matches nothing"
    }
    lappend found {*}$matched
  }
  return $found
}

# Core clock
create_clock -name core_clk -period 4000 [irb_get get_ports core_clk]

# APB clock
create_clock -name apb_pclk -period 4000 [irb_get get_ports apb_pclk]

# Margins on both clocks
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en stays free, so that shift and capture paths are both timed at the shift clock and scan_en itself
# is timed to every scan flop and clock gate. Held at 1, it would stop every clock edge at the eight clock gates.

# Boundary drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The memory macros have only a typical view, so they carry twice the variation
set memories [irb_get get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# Core-domain ports, half the shift period each way
set core_arrival [at_mean_arrival core_clk]
set core_inputs [irb_get get_ports {ld_valid ld_data[*] res_ready core_rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_arrival -max 2000 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set core_outputs [irb_get get_ports {res_valid res_data[*] ld_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_arrival -max 2000 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# APB-domain ports, chain 15 among them
set apb_arrival [at_mean_arrival apb_pclk]
set apb_inputs [irb_get get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_presetn scan_in[15]}]
set_input_delay {*}$apb_arrival -max 2000 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set apb_outputs [irb_get get_ports {apb_prdata[*] apb_pready apb_pslverr irq scan_out[15]}]
set_output_delay {*}$apb_arrival -max 2000 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs

# scan_en, against each domain's clock
set_input_delay {*}$apb_arrival -max 2000 -add_delay [irb_get get_ports scan_en]
set_input_delay {*}$apb_arrival -min 0 -add_delay [irb_get get_ports scan_en]

# The tester sets scan_en against each clock, and each domain's scan flops and clock gates are timed against
# their own clock's delay above. Paired with the other domain's registers, each delay is a crossing: bound it
# to one shift period, which holds the 2 ns input budget, and leave hold to the other clock's own delay.
set scan_enable [irb_get get_ports scan_en]
set_max_delay 4000 -ignore_clock_latency -from [irb_get get_clocks core_clk] -through $scan_enable -to [irb_get get_clocks apb_pclk]
set_max_delay 4000 -ignore_clock_latency -from [irb_get get_clocks apb_pclk] -through $scan_enable -to [irb_get get_clocks core_clk]
set_false_path -hold -from [irb_get get_clocks core_clk] -through $scan_enable -to [irb_get get_clocks apb_pclk]
set_false_path -hold -from [irb_get get_clocks apb_pclk] -through $scan_enable -to [irb_get get_clocks core_clk]

# The resets are asynchronous and reach each domain only through a synchronizer's first stage.
# Bound them to one shift period, which holds their 2 ns input budget, and leave hold to the synchronizer.
set_max_delay 4000 -ignore_clock_latency -from [irb_get get_ports {core_rst_n apb_presetn}]
set_false_path -hold -from [irb_get get_ports {core_rst_n apb_presetn}]

# Every crossing between the two clocks lands on a synchronizer or on a bus that its handshake holds stable.
# Bound each to one core period, so that a bus settles before its request is seen, and leave hold to the handshake.
set_max_delay 889 -ignore_clock_latency -from [irb_get get_clocks core_clk] -to [irb_get get_clocks apb_pclk]
set_max_delay 889 -ignore_clock_latency -from [irb_get get_clocks apb_pclk] -to [irb_get get_clocks core_clk]
set_false_path -hold -from [irb_get get_clocks core_clk] -to [irb_get get_clocks apb_pclk]
set_false_path -hold -from [irb_get get_clocks apb_pclk] -to [irb_get get_clocks core_clk]
