source [file join [file dirname [info script]] cal_top_grade.sdc]

# CLOCKS
create_clock -name clk_smp -period $grade_shift_period [get_ports clk_smp]
create_clock -name clk_ring -period $grade_shift_period [get_ports clk_ring]

# In shift the trim gate is held open by its test enable, so clk_trim is clk_smp itself behind the gate.
create_generated_clock -name clk_trim -source [get_ports clk_smp] -divide_by 1 [get_pins u_clk.u_trim_gate.u_icg/GCLK]
# Forwarded copy of clk_trim for the delay lines, beside trim_data
create_generated_clock -name clk_trim_out -source [get_pins u_clk.u_trim_gate.u_icg/GCLK] -master_clock clk_trim -divide_by 1 [get_ports clk_trim_out]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift holds scan_en high, so the scan flops take SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] cal_top_io.sdc]
