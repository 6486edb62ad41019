source [file join [file dirname [info script]] setup.tcl]

read_db $build/scan_stitch.odb
source [file join [file dirname [info script]] timing.tcl]

# PORT BUFFERS AND DESIGN REPAIR
buffer_ports -inputs -outputs

# Each corrected output passes the lane's own output buffer, about 7 um of wire and the top's port buffer, which
# stands in the north channel and joins that channel's fence. The buffer and its two nets stay as they are, and
# so does each ring hop from one lane to the next, so that repair never looks for room in a channel.
if {$level eq "cal_top"} {
    set block [ord::get_db_block]
    set north_group [$block findGroup channel_north]
    set kept {}
    foreach port [get_ports $pins_north] {
        set port_net [get_nets -of_objects $port]
        set buffer [get_cells -of_objects [get_pins -of_objects $port_net -filter "direction == output"]]
        if {[llength $buffer] != 1} {
            error "north pin [get_full_name $port] has no port buffer"
        }
        $north_group addInst [sta::sta_to_db_inst $buffer]
        set_dont_touch $buffer
        lappend kept $port_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
    }
    set hops 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} continue
        set lanes 0
        foreach iterm [$net getITerms] {
            if {[string match u_lane* [[$iterm getInst] getName]]} {
                incr lanes
            }
        }
        if {$lanes >= 2 && $lanes == [llength [$net getITerms]]} {
            lappend kept [get_nets [$net getName]]
            incr hops
        }
    }
    set_dont_touch $kept
    puts "[llength [get_ports $pins_north]] north port buffers in their channel, $hops ring hops kept as one wire"
}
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
