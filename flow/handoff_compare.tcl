source [file join [file dirname [info script]] handoff_setup.tcl]
set mode $::env(HANDOFF_MODE)
set view $::env(HANDOFF_VIEW)
set model $build/${level}_${mode}_$corner.lib
set model_lef $build/$level.lef
if {[info exists ::env(HANDOFF_MODEL)]} {
    set model $::env(HANDOFF_MODEL)
    set model_lef $::env(HANDOFF_MODEL_LEF)
}
set netlists [dict create cal_top $::env(HANDOFF_TOP_NETLIST) cal_lane $::env(HANDOFF_LANE_NETLIST)]
set table_path $::env(HANDOFF_TABLE)

# DESIGN
# The model is placed alone in a wrapper with the block's own ports, so that both views see the same pins.
if {$view eq "model"} {
    read_lef $model_lef
    read_liberty $model
    set netlist [open [dict get $netlists $level]]
    set declarations {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);} $line -> direction range name]} {
            lappend declarations $direction $range $name
        } elseif {[regexp {^\s*wire\s} $line]} {
            break
        }
    }
    close $netlist
    set wrapper_path [file rootname $table_path]_chip.v
    set wrapper [open $wrapper_path w]
    puts $wrapper "module ${level}_chip ([join [lmap {direction range name} $declarations {set name}] {, }]);"
    foreach {direction range name} $declarations {
        puts $wrapper "  $direction $range $name;"
    }
    puts $wrapper "  $level u_block ([join [lmap {direction range name} $declarations {format ".%s(%s)" $name $name}] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $wrapper_path
    link_design ${level}_chip
} else {
    read_routed_design $level $build
}

# TOP CONSTRAINTS
# The chip-level constraints carry no derates. The flat view takes them as the block's constraints set them. The
# model's setup and hold checks already carry them but its delay arcs do not, so the model instance is derated on
# its delay arcs only, as the chip must do.
if {$level eq "cal_top"} {
    set ::clock_tree_built 1
    read_sdc $build/${level}_${mode}_$corner.sdc
    if {$view eq "flat"} {
        set_timing_derate -early 0.95 -cell_delay
        set_timing_derate -late 1.05 -cell_delay
        set_timing_derate -early 0.95 -net_delay
        set_timing_derate -late 1.05 -net_delay
        set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
        set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
    } else {
        set_timing_derate -early 0.95 -cell_delay [get_cells u_block]
        set_timing_derate -late 1.05 -cell_delay [get_cells u_block]
    }
    set_load 4 [all_outputs]
}

# LANE CONSTRAINTS
# The lane's own constraints, drivers, loads and derates included, read as if before the clock tree, so that
# every port budget counts from the clock pin in both views. The lane's registers are hidden in the model, so
# a budget from their mean arrival cannot be set there. The derates then fall on every cell and net of the flat
# lane, and on the model's delay arcs, as in the top's sign-off.
if {$level eq "cal_lane"} {
    set ::clock_tree_built 0
    read_sdc constraints/${level}_$mode.sdc
}
set_propagated_clock [all_clocks]

# PORT SLACK
# One column for each check and data edge. A port has a slack only where a path of that edge is timed.
set table [open $table_path w]
puts $table "port\tdirection\tsetup_rise_ps\tsetup_fall_ps\thold_rise_ps\thold_fall_ps"
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk_smp clk_ring clk_trim_out}} continue
    set slacks {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        lappend slacks [get_property $port $property]
    }
    puts $table [join [concat [list $name [get_property $port direction]] $slacks] \t]
}
close $table
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
