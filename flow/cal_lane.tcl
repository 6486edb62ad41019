# FLOORPLAN
# The outline is release 1.2's, fixed, with its pins (flow/pins/cal_lane.tcl): 1,484 sites by 402 rows, 80.136 x
# 108.54 um inside a 0.54 um margin. It was sized once as the synthesized area times 1.10 for the scan swap and 1.075
# for the clock tree and repair, over 62% utilization, at the plan's height over width of 1.356. The grade's netlist
# no longer sizes it. The routed lane is still to sit near 62%, and the floorplan check projects the placed cells
# by the same growth.
set target_utilization 0.62
set tree_growth 1.075
set top_routing_layer M5

# Pin edges, which the floorplan check holds the pins to. The lane sits above its own input pins and below its own
# output pins, with the ring running west to east through the row of lanes.
set pins_south {in_data[*] in_valid rst_smp rst_ring clk_ring cap_err[*] cap_slope[*] est_skew[*] fig_sel[*] fig_err_pow[*] fig_slope_pow[*] fig_epoch[*] ring_busy}
set pins_north {out_data[*] out_valid}
set pins_west {ring_in_data[*] ring_in_valid}
set pins_east {ring_out_data[*] ring_out_valid scan_en scan_in[*] scan_out[*]}
set pin_centre_south clk_smp

# POWER GRID
# M5 straps are the lane's supply pins, on the same pitch as the top's M6 straps above them.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4

# PLACEMENT
set placement_density 0.62

# SCAN
# Chains 0 to 13 take the clk_smp flops and chains 14 and 15 the clk_ring flops, about 4,700 and 550.
set scan_chains {clk_smp {0 13} clk_ring {14 15}}
set scan_max_length 500
# Once the tree is in, each chain is stitched again along its clock tree, as at the top.
set scan_order_by_clock 1
set scan_order_bucket 5.0

# CLOCK TREE
# The lane's skew target is 45 ps, under its 80 ps limit, and its insertion from the clk_smp pin to the latest
# flop is at most 325 ps at SS.
set clock_max_skew 45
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
set hold_margin 10
set shift_hold_margin 4

# ROUTING
# Clock nets stay on M4 and M5, as the tree was estimated.
set clock_routing_layers M4-M5
set routing_adjustments {M2-M5 0.25}
