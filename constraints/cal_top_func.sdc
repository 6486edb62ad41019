source [file join [file dirname [info script]] cal_top_grade.sdc]

# CLOCKS
create_clock -name clk_smp -period $grade_smp_period [get_ports clk_smp]
create_clock -name clk_ring -period $grade_ring_period [get_ports clk_ring]

# The trim divider is a clock gate that opens one clk_smp cycle in eight, so clk_trim keeps edges 1, 2 and 17 of
# clk_smp. The gate is the kit's latch-based ICG, whose enable has no arc to GCLK, so the latency is traced through
# its clock pin alone and no combinational master is needed.
create_generated_clock -name clk_trim -source [get_ports clk_smp] -edges {1 2 17} [get_pins u_clk.u_trim_gate.u_icg/GCLK]
# Forwarded copy of clk_trim for the delay lines, beside trim_data
create_generated_clock -name clk_trim_out -source [get_pins u_clk.u_trim_gate.u_icg/GCLK] -master_clock clk_trim -divide_by 1 [get_ports clk_trim_out]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift is off in functional mode, so the scan flops take D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# The scan data ports reach only scan inputs, which scan_en holds off in this mode. The lanes' timing views keep
# their scan input and output arcs for shift, so these paths get ten clk_smp cycles here in place of one, and
# keep their hold checks.
set_multicycle_path -setup 10 -from [get_ports {scan_in[*]}]
set_multicycle_path -hold 9 -from [get_ports {scan_in[*]}]
set_multicycle_path -setup 10 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 9 -to [get_ports {scan_out[*]}]

source [file join [file dirname [info script]] cal_top_io.sdc]
