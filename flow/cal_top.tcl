# FLOORPLAN
# Four lanes with 5 um channels between them and at the west, east and north edges, over a band 49 um tall for the
# SRAMs and the top logic, with a 5 um channel between band and lanes. With release 1.2's lane this gives its outline
# of 352.026 x 170.91 um, which the pin table (flow/pins/cal_top.tcl) holds with the pins.
set lane_channel 5.0
set band_height 49.0
set stage_rows 8                 ;# rows of the band under each lane that its stage registers may also take
set core_margin 1.08
set top_routing_layer M7

set pins_south {clk_smp rst_smp_n in_data[*] in_valid[*] trim_data[*] clk_trim_out}
set pins_north {out_data[*] out_valid[*]}
set pins_west {clk_ring rst_ring_n ring_in_data[*] ring_in_valid ring_out_data[*] ring_out_valid}
set pins_east {scan_en scan_in[*] scan_out[*]}
set pin_centre_south clk_smp

# Macro keep-out, for the fakeram pin buffers and the macro grid
set macro_halo 2.0

# POWER GRID
# M6 and M7 straps join the lanes' M5 pins, and an M8 and M9 mesh is fed under the package's bumps. The bump
# columns are those of the sign-off configuration's bump map.
set strap_pitch 5.4
set mesh_pitch 6.0
set bump_pitch 48.0
set bump_vdd_x 7.68
set bump_vss_x 21.08

# PLACEMENT
set placement_density 0.60
set root_half_width 20.0
set root_height 15.0
set root_density 45

# SCAN
# Chains 64 to 69 take the top's clk_smp flops, with the trim registers behind their gate, and chains 70 and 71 the
# clk_ring flops. The lane stages bring the clk_smp flops to about 3,500, more than six chains of 500 hold, so the
# lanes' clk_smp chains continue at the top after each lane's scan output and take the rest. Every clk_smp chain is
# then about as long as the others, counted through the lane. The clk_ring flops fit on their own two chains.
set scan_chains {clk_smp {64 69} clk_ring {70 71}}
set scan_max_length 500
set scan_lane_clocks {clk_smp}
set lane_chain_report build/cal_lane/reports/scan_chains.rpt
# Once the tree is in, each chain is stitched again along its clock tree, latest branch first. Branches whose latest
# arrivals at FF lie within 5 ps of each other are taken by nearest neighbour, which keeps the chain wire about as
# long as the stitch by location left it.
set scan_order_by_clock 1
set scan_order_bucket 5.0

# CLOCK TREE
# The gates sit 12 um above the core's bottom edge, under the log SRAM. Trunk branches use BUFx12f, and each
# region tree starts behind a chain of BUFx4 delay cells sized to land it in the lanes' arrival window.
set trunk_gate_height 12.0
set trunk_pair_offset 1.5
set trunk_centre_gap 3.0
set trunk_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set ram_clock_buffer BUFx6f_ASAP7_75t_L
array set region_delay {top 3 capture 3 trim 6}
# Top sinks earlier than the latest lane flop less the aim get delay after the tree. The lane's insertion comes from
# its view.
set skew_block cal_lane
set view_late_derate 1.05        ;# the SDC's late cell derate, which the view's insertion table does not carry
set block_skew_aim 85.0
set early_rounds 6
# Registers that launch into these cells arrive no earlier than the latest lane flop less the aim beside them. The
# history registers between the lanes and the SRAMs also take the lanes' outputs, whose hold bounds them from above.
# Launches into the trim registers stand 25 ps before it: at 15 ps the trim shadow registers, which are port
# registers, came 42.6 ps after the port registers' mean, over the grade's window of 41.7 ps (grade-signoff-1).
set late_sink_ends {u_cap.u_hist_*.u_macro 15.0 u_trim.trim_data* 25.0}
set clock_max_skew 40
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
# Behind a synthesized gate, sinks more than 45 um from it are grouped within 25 um and each group gets a buffer.
# Gates and those buffers are sized up until the slew at every sink is within 45 ps at SS.
set gated_reach 45.0
set gated_cluster_span 25.0
set gated_buffer BUFx6f_ASAP7_75t_L
set gated_buffer_sizes {BUFx4 BUFx6f BUFx8 BUFx12f}
set gated_gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
set gated_slew_aim 45
# The top's hold margin is larger than the lane's: the scan inputs into lane 3 met hold by 10.1 ps on global routes
# and by 1.4 ps extracted, where repair pads only the ends that miss the margin (top-groute-4).
set hold_margin 15
set shift_hold_margin 4

# ROUTING
# M6 is the one horizontal layer over the SRAMs and the lanes, and the lane outputs to the divider and the
# capture columns cross the band on it. The M6 straps already take a third of its tracks, so the global router
# keeps back less of it than of the layers below.
set clock_routing_layers M4-M7
set routing_adjustments {M2-M5 0.25 M6-M7 0.10}
