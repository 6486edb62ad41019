# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram macros have a typical view only, so their delays carry 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# clk_smp: samples in and corrected samples out
set smp_clock [at_mean_arrival clk_smp]
set_input_delay {*}$smp_clock -max $grade_in_budget [get_ports {in_data[*] in_valid[*]}]
set_input_delay {*}$smp_clock -min 0 [get_ports {in_data[*] in_valid[*]}]
set_output_delay {*}$smp_clock -max $grade_out_budget [get_ports {out_data[*] out_valid[*]}]
set_output_delay {*}$smp_clock -min 0 [get_ports {out_data[*] out_valid[*]}]

# clk_trim: trim codes to the delay lines
# The budget is taken on clk_trim from the mean arrival at the trim registers, which is what the 3.8 ns limit
# counts from. On clk_trim_out it would count from that pin instead.
set trim_clock [at_mean_arrival clk_trim]
set_output_delay {*}$trim_clock -max $grade_trim_budget [get_ports {trim_data[*]}]
set_output_delay {*}$trim_clock -min 0 [get_ports {trim_data[*]}]

# clk_ring: register ring
set ring_clock [at_mean_arrival clk_ring]
set_input_delay {*}$ring_clock -max $grade_ring_budget [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_clock -max $grade_ring_budget [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# scan: chains 16c+14 and 16c+15 of lane c and chains 70 and 71 shift on clk_ring, all others on clk_smp, the trim registers
# included behind their gate
set smp_scan_in {}
set smp_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 72} {incr chain} {
    if {($chain < 64 && $chain % 16 >= 14) || $chain >= 70} {
        lappend ring_scan_in [get_ports "scan_in\[$chain\]"]
        lappend ring_scan_out [get_ports "scan_out\[$chain\]"]
    } else {
        lappend smp_scan_in [get_ports "scan_in\[$chain\]"]
        lappend smp_scan_out [get_ports "scan_out\[$chain\]"]
    }
}
set_input_delay {*}$smp_clock -max $grade_smp_scan_budget $smp_scan_in
set_input_delay {*}$smp_clock -min 0 $smp_scan_in
set_output_delay {*}$smp_clock -max $grade_smp_scan_budget $smp_scan_out
set_output_delay {*}$smp_clock -min 0 $smp_scan_out
set_input_delay {*}$ring_clock -max $grade_ring_scan_budget $ring_scan_in
set_input_delay {*}$ring_clock -min 0 $ring_scan_in
set_output_delay {*}$ring_clock -max $grade_ring_scan_budget $ring_scan_out
set_output_delay {*}$ring_clock -min 0 $ring_scan_out
set_input_delay -clock clk_smp -max $grade_smp_scan_budget [get_ports scan_en]
set_input_delay -clock clk_smp -min 0 [get_ports scan_en]

# RESETS
# Each reset pin is asynchronous and enters only its own synchroniser, so it is bounded to one period of that
# synchroniser's clock and has no hold check. The input delay of 0 only gives the bound a start.
set_input_delay 0 -clock clk_smp [get_ports rst_smp_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]
set_max_delay $grade_smp_period -ignore_clock_latency -from [get_ports rst_smp_n]
set_false_path -hold -from [get_ports rst_smp_n]
set_max_delay $grade_ring_period -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# CROSSINGS
# The ring handshakes of node 0, the rst_smp synchroniser into clk_ring and the data that the handshakes hold
# steady, together with each lane's ring_busy into its clk_smp synchroniser, are the only paths between clk_smp and
# clk_ring. Each is bounded to one clk_smp period without clock latency, and its hold check is dropped because the
# receiving synchroniser or handshake decides when the value is taken.
set_max_delay $grade_smp_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_smp]
# Same bound and reason for the acknowledges and status snapshots going back into clk_ring.
set_max_delay $grade_smp_period -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_ring]
