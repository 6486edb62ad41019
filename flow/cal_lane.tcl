# FLOORPLAN
# Cells grow about 10% with the scan swap and about 15% with the clock tree and repair, and the routed lane is to
# sit at 62%, so the core is the synthesized area times 1.10 x 1.15 / 0.62, about 2.04 times. At the planned
# 26,000 cells (3,250 um2) that is 6,630 um2, or 69.9 x 94.8 um. The plan's height over width (1.356) is kept.
set target_utilization 0.62
set scan_growth 1.10
set tree_growth 1.15
set core_aspect 1.356
set core_margin 0.54
set top_routing_layer M5

# Pin edges. The lane sits above its own input pins and below its own output pins, with the ring running west to
# east through the row of lanes.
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
# Chains 0 to 14 take the clk_smp flops and chain 15 the clk_ring flops.
set scan_chains {clk_smp {0 14} clk_ring {15 15}}
set scan_max_length 500
