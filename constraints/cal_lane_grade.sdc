# GRADE
# The 4.8 GS/s grade: clk_smp at 1.2 GHz, 16 samples a clock. Every mode of the lane reads its clock and port
# budgets from here, so that another grade is a change of these numbers. Times in ps.
set grade_smp_period 833.33
set grade_ring_period 10000
set grade_shift_period 10000

# Port budgets on clk_smp, derived from the top's floorplan in the plan (section The 4.8 GS/s grade, Lane port
# budgets): every lane input goes straight into a flop and every output leaves straight from one, so the lane
# keeps 40% of the period for a port buffer with a setup or a clock-to-Q, and the top gets 60% for its part, 500 ps.
# The top's longest route into a lane, fig_sel from the divider at the die centre to lane 0, takes about 300 ps,
# and an output to the top's north pins needs the top's output budget of 434 ps and 40 ps for the channel and the
# port buffer, 474 ps in all.
set grade_smp_port_budget 500

# Ring hops cross one 5 um channel on a 10 ns clock, so ring ports get 4 ns outside.
set grade_ring_port_budget 4000
