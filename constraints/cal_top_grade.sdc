# GRADE
# The 4.8 GS/s grade: clk_smp at 1.2 GHz, clk_trim at clk_smp / 8, clk_ring and scan shift at 100 MHz, 16 samples a
# clock. Every mode of the top reads its clocks and port budgets from here, so that another grade is a change of
# these numbers. Times in ps.
set grade_smp_period 833.33
set grade_ring_period 10000
set grade_shift_period 10000

# The requirements' port budgets for this grade: sample inputs 292 ps and corrected outputs 434 ps (35.1% and 52.1%
# of the period), trim codes 3.8 ns on clk_trim, the ring 4.5 ns on clk_ring.
set grade_in_budget 292
set grade_out_budget 434
set grade_trim_budget 3800
set grade_ring_budget 4500

# Scan ports, which no requirement budgets: on clk_smp the lanes' share of 60% of the period, on clk_ring 4 ns as in
# the lanes.
set grade_smp_scan_budget 500
set grade_ring_scan_budget 4000
