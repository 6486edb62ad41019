source [file join [file dirname [info script]] handoff_setup.tcl]
set mode $::env(HANDOFF_MODE)
set view $::env(HANDOFF_VIEW)
set model $build/${level}_${mode}_$corner.lib

# DESIGN
# The model is placed alone in a wrapper with the block's own ports, so that both views see the same pins.
if {$view eq "model"} {
    read_lef $build/$level.lef
    read_liberty $model
    set netlist [open $::env(HANDOFF_TOP_NETLIST)]
    set declarations {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);} $line -> direction range name]} {
            lappend declarations $direction $range $name
        } elseif {[regexp {^\s*wire\s} $line]} {
            break
        }
    }
    close $netlist
    set wrapper [open $build/compare/${level}_chip.v w]
    puts $wrapper "module ${level}_chip ([join [lmap {direction range name} $declarations {set name}] {, }]);"
    foreach {direction range name} $declarations {
        puts $wrapper "  $direction $range $name;"
    }
    puts $wrapper "  $level u_block ([join [lmap {direction range name} $declarations {format ".%s(%s)" $name $name}] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $build/compare/${level}_chip.v
    link_design ${level}_chip
} else {
    read_routed_design $level $build
}

# CONSTRAINTS
# The chip-level constraints carry no derates. The flat view takes them as the block's constraints set them. The
# model's setup and hold checks already carry them but its delay arcs do not, so the model instance is derated on
# its delay arcs only, as the chip must do.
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
set_propagated_clock [all_clocks]

# PORT SLACK
set table [open $build/compare/${view}_${mode}_$corner.tsv w]
puts $table "port\tsetup_ps\thold_ps"
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk_smp clk_ring clk_trim_out}} continue
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    puts $table [format "%s\t%s\t%s" $name $setup $hold]
}
close $table
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
