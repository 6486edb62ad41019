source [file join [file dirname [info script]] cal_lane_grade.sdc]

# CLOCKS
create_clock -name clk_smp -period $grade_smp_period [get_ports clk_smp]
create_clock -name clk_ring -period $grade_ring_period [get_ports clk_ring]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift is off in functional mode, so the scan flops take D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] cal_lane_io.sdc]
