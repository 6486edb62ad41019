source [file join [file dirname [info script]] setup.tcl]

read_db $build/scan_stitch.odb
source [file join [file dirname [info script]] timing.tcl]

# PORT BUFFERS AND DESIGN REPAIR
# A lane output that goes straight to a port on the north edge, and a ring hop from one lane to the next, stays one
# short wire that the lane's own port buffer drives. These nets cross the channels, which hold no cell of the top.
if {$level eq "cal_top"} {
    set block [ord::get_db_block]
    set north_nets [get_nets -of_objects [get_ports $pins_north]]
    set lane_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} continue
        set lanes 0
        foreach iterm [$net getITerms] {
            if {[string match u_lane* [[$iterm getInst] getName]]} {
                incr lanes
            }
        }
        if {$lanes >= 2 && $lanes == [llength [$net getITerms]]} {
            lappend lane_nets [get_nets [$net getName]]
        }
    }
    set_dont_touch [concat $north_nets $lane_nets]
    puts "[llength $north_nets] lane outputs to the north pins and [llength $lane_nets] ring hops kept as one wire"
}
buffer_ports -inputs -outputs
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $build/reports/detail_place_timing.rpt
report_tns -digits 1 >> $build/reports/detail_place_timing.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $build/reports/detail_place_timing.rpt
report_design_area >> $build/reports/detail_place_timing.rpt

write_db $build/detail_place.odb
write_def $build/detail_place.def
