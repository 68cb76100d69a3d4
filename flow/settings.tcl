# Flow settings

# Platform and run
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set top irb_top
set out_dir [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow/main"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set macro_masters {fakeram_256x128 fakeram_256x64}
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/func.sdc"}]

# Synthesis
# Map in LVT alone; the resizer swaps to SLVT where timing needs it, held under 35% of cells.
# Mapping over all three flavours gave mostly RVT and 240 ps more negative slack on one netlist.
set vt_flavours {L R SL}
set abc_flavours [expr {[info exists ::env(ABC_FLAVOURS)] ? $::env(ABC_FLAVOURS) : {L}}]
set slvt_cap_pct 35
set synth_period_ps 889
# One round of the platform's delay script (commas stand for blanks). On one RTL snapshot it gave 4% fewer
# cells, 2% less area and 78 ps more slack than the stock five rounds, in 2 min 24 s instead of 4 min 23 s.
set abc_script "+&get,-n;&st;&dch;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&put;buffer,-c;topo;stime,-c;upsize,-c;dnsize,-c"
if {[info exists ::env(ABC_SCRIPT)]} { set abc_script $::env(ABC_SCRIPT) }
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*}

# Scan
set scan_chains 16
set scan_apb_chain 15

# Floorplan
# The core was sized at RTL freeze from the scan netlist (54%, 1.4:1) and stays fixed. The die is the outline
# that the NPU places, so its east and west margins are wider than the north and south ones to keep it at 1.4:1.
set core_utilization 0.54
set core_aspect 1.4
set core_width 239.274
set core_height 170.910
set core_margin_x 3.024
set core_margin_y 2.16
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Macro row along the north edge, west to east, one pin channel for each pair
set macro_row {
  u_wexp MY  u_lb0 R0
  u_lb1  MY  u_prm R0
  u_lb2  MY  u_lb3 R0
  u_wprj MY  u_res R0
}
set macro_end_gap 0.0
set channel_min 14.0
set macro_halo 2.0
set channel_density 40

# Pins
set pin_layer_south M5
set pin_layer_west M4
set pin_edge_margin 2.0

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25

# Power grid
set rail_pitch 0.54
set mesh_pitch 5.4
set strap_m7_width 0.544
set strap_m7_pitch 10.8
set cut_pitch_m6_m7 0.078

# Placement
# CI places without timing-driven mode to keep its run short
set place_timing_driven [expr {[info exists ::env(FLOW_CI)] && $::env(FLOW_CI) ? 0 : 1}]
set place_density 0.62
set place_pad 1
set detail_pad 0
set setup_margin_ps 0
