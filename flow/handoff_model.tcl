source [file join [file dirname [info script]] handoff_setup.tcl]
set mode $::env(HANDOFF_MODE)
read_routed_design $level $build

# CONSTRAINTS WITHOUT PORT DRIVERS
# write_timing_model would count the clock port's driving cell into every arc (about 25 ps), so the model is written
# from a copy of the constraints without set_driving_cell.
set sdc_dir $build/sdc/${mode}_$corner
file mkdir $sdc_dir
foreach path [glob constraints/${level}_*.sdc] {
    set source [open $path]
    set copy [open $sdc_dir/[file tail $path] w]
    foreach line [split [read $source] \n] {
        if {![string match set_driving_cell* [string trim $line]]} {
            puts $copy $line
        }
    }
    close $source
    close $copy
}
set ::clock_tree_built 1
read_sdc $sdc_dir/${level}_$mode.sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name ${level}_${mode}_$corner $build/${level}_${mode}_$corner.lib
if {$level ne "cal_top"} {
    exit
}

# CHIP-LEVEL CONSTRAINTS
# The budgets count from the clock arrival at the top's own port registers (the lanes are blocks to sign-off), early
# or late as the check takes it. The chip sees only the pins, so each delay is written against the clock pin.
proc mean_latency {clock} {
    set early 0.0
    set late 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match u_lane* [get_full_name $pin]]} continue
        set pin_late [get_property $pin arrival_max_rise]
        set pin_early [get_property $pin arrival_min_rise]
        if {![string is double -strict $pin_late] || ![string is double -strict $pin_early]} continue
        set early [expr {$early + $pin_early}]
        set late [expr {$late + $pin_late}]
        incr count
    }
    if {$count == 0} {
        error "no registers with a clock arrival on $clock"
    }
    return [list [expr {$early / $count}] [expr {$late / $count}]]
}
set smp_latency [mean_latency clk_smp]
set ring_latency [mean_latency clk_ring]
set trim_latency [mean_latency clk_trim]
set forward_port [get_ports clk_trim_out]
set forward_latency [list [get_property $forward_port arrival_min_rise] [get_property $forward_port arrival_max_rise]]
set report "latency at $corner, early / late: clk_smp %.1f / %.1f, clk_ring %.1f / %.1f, clk_trim %.1f / %.1f,"
puts [format "$report clk_trim_out pin %.1f / %.1f ps" {*}$smp_latency {*}$ring_latency {*}$trim_latency {*}$forward_latency]

# The grade's clocks and budgets, the numbers that the project's own constraints read
source constraints/${level}_grade.sdc

set chip [open $build/${level}_${mode}_$corner.sdc w]
puts $chip "# CLOCKS"
if {$mode eq "func"} {
    puts $chip "create_clock -name clk_smp -period $grade_smp_period \[get_ports clk_smp\]"
    puts $chip "create_clock -name clk_ring -period $grade_ring_period \[get_ports clk_ring\]"
    puts $chip {# clk_trim_out is clk_smp divided by 8 inside the block (edges 1, 2 and 17), forwarded beside trim_data.}
    puts $chip {create_generated_clock -name clk_trim_out -source [get_ports clk_smp] -edges {1 2 17} [get_ports clk_trim_out]}
} else {
    puts $chip "create_clock -name clk_smp -period $grade_shift_period \[get_ports clk_smp\]"
    puts $chip "create_clock -name clk_ring -period $grade_shift_period \[get_ports clk_ring\]"
    puts $chip {# In shift the trim gate is held open, so clk_trim_out follows clk_smp.}
    puts $chip {create_generated_clock -name clk_trim_out -source [get_ports clk_smp] -divide_by 1 [get_ports clk_trim_out]}
}
puts $chip {set_clock_uncertainty -setup 28 [all_clocks]}
puts $chip {set_clock_uncertainty -hold 8 [all_clocks]}
puts $chip ""

puts $chip "# MODE"
if {$mode eq "func"} {
    puts $chip {set_case_analysis 0 [get_ports scan_en]
# The scan data ports reach only scan inputs, which scan_en holds off in this mode.
set_multicycle_path -setup 10 -from [get_ports {scan_in[*]}]
set_multicycle_path -hold 9 -from [get_ports {scan_in[*]}]
set_multicycle_path -setup 10 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 9 -to [get_ports {scan_out[*]}]
# trim_data is launched on the clk_smp edge that clk_trim_out forwards, and is taken on the next clk_trim_out edge.
set_multicycle_path -setup -start 8 -from [get_clocks clk_smp] -to [get_clocks clk_trim_out]
set_multicycle_path -hold -start 7 -from [get_clocks clk_smp] -to [get_clocks clk_trim_out]}
} else {
    puts $chip {set_case_analysis 1 [get_ports scan_en]}
}
puts $chip ""

# Budgets at the pins. An input's latest arrival counts from the late register latency and its earliest from the early
# one. An output is captured on the early latency for setup and on the late one for hold.
proc budget_lines {chip clock latency budget_max ports {direction input}} {
    lassign $latency early late
    set target "-clock $clock"
    set objects "\[get_ports {$ports}\]"
    if {$direction eq "input"} {
        puts $chip [format "set_input_delay %s -max %.1f %s" $target [expr {$budget_max + $late}] $objects]
        puts $chip [format "set_input_delay %s -min %.1f %s" $target $early $objects]
    } else {
        puts $chip [format "set_output_delay %s -max %.1f %s" $target [expr {$budget_max - $early}] $objects]
        puts $chip [format "set_output_delay %s -min %.1f %s" $target [expr {-$late}] $objects]
    }
}
puts $chip "# PORT BUDGETS"
puts $chip "# Given at the pins for corner $corner. Each budget counts from the clock arrival at the block's port registers."
puts $chip [format "# clk_smp registers, early / late: %.1f / %.1f ps after the pin" {*}$smp_latency]
puts $chip [format "# clk_ring registers: %.1f / %.1f ps after the pin" {*}$ring_latency]
puts $chip [format "# trim registers: %.1f / %.1f ps after the clk_smp pin" {*}$trim_latency]
puts $chip [format "# clk_trim_out: %.1f / %.1f ps after the clk_smp pin" {*}$forward_latency]
budget_lines $chip clk_smp $smp_latency $grade_in_budget {in_data[*] in_valid[*]}
budget_lines $chip clk_smp $smp_latency $grade_out_budget {out_data[*] out_valid[*]} output
set trim_offset [lmap trim $trim_latency forward $forward_latency {expr {$trim - $forward}}]
budget_lines $chip clk_trim_out $trim_offset $grade_trim_budget {trim_data[*]} output
budget_lines $chip clk_ring $ring_latency $grade_ring_budget {ring_in_data[*] ring_in_valid}
budget_lines $chip clk_ring $ring_latency $grade_ring_budget {ring_out_data[*] ring_out_valid} output

# Chains 16c+14 and 16c+15 of lane c and chains 70 and 71 shift on clk_ring, all others on clk_smp.
set smp_chains {}
set ring_chains {}
for {set chain 0} {$chain < 72} {incr chain} {
    if {($chain < 64 && $chain % 16 >= 14) || $chain >= 70} {
        lappend ring_chains $chain
    } else {
        lappend smp_chains $chain
    }
}
foreach {clock latency budget chains} [list clk_smp $smp_latency $grade_smp_scan_budget $smp_chains clk_ring $ring_latency $grade_ring_scan_budget $ring_chains] {
    budget_lines $chip $clock $latency $budget [join [lmap chain $chains {format "scan_in\[%d\]" $chain}]]
    budget_lines $chip $clock $latency $budget [join [lmap chain $chains {format "scan_out\[%d\]" $chain}]] output
}
puts $chip [string map [list @SCAN@ $grade_smp_scan_budget @SMP@ $grade_smp_period @RING@ $grade_ring_period] {set_input_delay -clock clk_smp -max @SCAN@ [get_ports scan_en]
set_input_delay -clock clk_smp -min 0 [get_ports scan_en]

# RESETS
# Each reset pin enters only its own synchroniser, so it is bounded to one period of that clock and has no hold check.
set_input_delay 0 -clock clk_smp [get_ports rst_smp_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]
set_max_delay @SMP@ -ignore_clock_latency -from [get_ports rst_smp_n]
set_false_path -hold -from [get_ports rst_smp_n]
set_max_delay @RING@ -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# CROSSINGS
# clk_ring is asynchronous to clk_smp. Inside the block every crossing passes a synchroniser or a held handshake.
set_max_delay @SMP@ -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_smp]
set_max_delay @SMP@ -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_ring]}]
close $chip
