set corners {SS TT FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

read_db $build/final.odb
source [file join [file dirname [info script]] timing.tcl]

# SIGN-OFF PARASITICS
# The SPEF must come from a sign-off run of this final.def. A rebuild from a clean checkout has no such run yet,
# so the paths are then judged on the flow's own extraction.
if {[file exists $::env(ECO_SPEF_DIR)/SS.spef]} {
    foreach corner $corners {
        read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
    }
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    file mkdir $build/parasitics
    write_spef $build/parasitics/eco_before.spef
    foreach corner $corners {
        read_spef -corner $corner $build/parasitics/eco_before.spef
    }
}

file mkdir $build/reports
set report $build/reports/eco_timing.rpt
puts "ECO BEFORE"
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -scenes SS -group_path_count 5 -digits 1 >> $report

# SETUP PATHS
# Every logic cell and buffer on a path that misses setup at SS moves to SLVT. A Vt swap keeps the footprint and
# the pins, so the routed wires stand and nothing is placed or routed again. The round used to add a hold buffer
# and a clock buffer by hand too. The flow's own hold repair and the clock tree stage now close both.
set swapped {}
foreach end [find_timing_paths -path_delay max -scenes SS -group_path_count 100 -slack_max 0] {
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match *DFF* $master] || [string match SDF* $master]} continue
        set faster [regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL]

        # Flops, latches and clock gates exist in LVT alone, and the end of a gate-enable path is the gate
        # itself, which took an SLVT gate that no library read here describes.
        if {[llength [get_lib_cells -quiet */$faster]] == 0} continue
        if {$faster ne $master && [lsearch -exact $swapped [$inst getName]] < 0} {
            replace_cell [$inst getName] $faster
            lappend swapped [$inst getName]
            puts "ECO [$inst getName] $master -> $faster"
        }
    }
}
puts "ECO [llength $swapped] cells to SLVT"

# ECO DATABASE
write_db $build/eco.odb
write_def $build/eco.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $build/eco.v

# TIMING AFTER
puts "ECO AFTER"
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -scenes SS -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
