# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# BOUNDARY BUDGETS
# The budgets are the grade's (the lane's grade constraints give their derivation). Hold is judged at the top with
# the lane's views, so every minimum is 0.
source /opt/signoff/sdc.tcl

# clk_smp: samples, corrected samples, capture and figures
# Scan chains 0 to 13 shift on clk_smp and chains 14 and 15 on clk_ring.
set smp_inputs [get_ports {in_data[*] in_valid fig_sel[*] rst_smp}]
set smp_outputs [get_ports {out_data[*] out_valid cap_err[*] cap_slope[*] est_skew[*] fig_err_pow[*] fig_slope_pow[*] fig_epoch[*]}]
for {set chain 0} {$chain < 14} {incr chain} {
    lappend smp_inputs [get_ports "scan_in\[$chain\]"]
    lappend smp_outputs [get_ports "scan_out\[$chain\]"]
}
set smp_clock [at_mean_arrival clk_smp]
set_input_delay {*}$smp_clock -max $grade_smp_port_budget $smp_inputs
set_input_delay {*}$smp_clock -min 0 $smp_inputs
set_output_delay {*}$smp_clock -max $grade_smp_port_budget $smp_outputs
set_output_delay {*}$smp_clock -min 0 $smp_outputs

# clk_ring: ring hop and busy flag
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid rst_ring scan_in[14] scan_in[15]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid ring_busy scan_out[14] scan_out[15]}]
set ring_clock [at_mean_arrival clk_ring]
set_input_delay {*}$ring_clock -max $grade_ring_port_budget $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max $grade_ring_port_budget $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# scan enable, held by case analysis in both modes
set_input_delay -clock clk_smp -max $grade_smp_port_budget [get_ports scan_en]
set_input_delay -clock clk_smp -min 0 [get_ports scan_en]

# CROSSINGS
# The ring handshakes, the rst_smp synchroniser into clk_ring and the data that the handshakes hold steady are the
# only paths between clk_smp and clk_ring. Each is bounded to one clk_smp period without clock latency, and its
# hold check is dropped because the receiving synchroniser or handshake decides when the value is taken.
set_max_delay $grade_smp_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_smp]
# Same bound and reason for the acknowledges and status snapshots going back into clk_ring.
set_max_delay $grade_smp_period -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_ring]
