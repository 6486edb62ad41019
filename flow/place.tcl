source [file join [file dirname [info script]] setup.tcl]

read_db $build/scan_swap.odb
source [file join [file dirname [info script]] timing.tcl]

# LANE STAGES
# Each lane's stage registers and their gates are held in the channel under the lane's south pins, so that the
# wires to the log queue and the divider at the centre start from a top flop and get a whole period. The region
# is inclusive, so other cells may still be placed there. The scan swap replaces the flops, so the groups are
# made here and not with the floorplan.
if {$level eq "cal_top"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set stage_depth [expr {round(($lane_channel + $stage_rows * 0.27) * $dbu)}]
    for {set lane 0} {$lane < 4} {incr lane} {
        set lane_box [[$block findInst u_lane$lane] getBBox]
        set region [odb::dbRegion_create $block lane_stage$lane]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [$lane_box xMin] [expr {[$lane_box yMin] - $stage_depth}] [$lane_box xMax] [$lane_box yMin]
        set group [odb::dbGroup_create $region lane_stage$lane]
        set members 0
        foreach inst [$block getInsts] {
            if {[string match "u_stage$lane.*" [$inst getName]]} {
                $group addInst $inst
                incr members
            }
        }

        # The synthesized gates of the stage's flops go with them.
        foreach inst [$block getInsts] {
            if {![string match ICG* [[$inst getMaster] getName]]} continue
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated eq "NULL"} continue
            foreach sink [$gated getITerms] {
                if {[string match "u_stage$lane.*" [[$sink getInst] getName]]} {
                    $group addInst $inst
                    incr members
                    break
                }
            }
        }
        if {$members == 0} {
            error "lane stage $lane: no cells named u_stage$lane.*"
        }
        puts "lane stage $lane: $members cells under the lane"
    }
}

# CHANNELS
# The channels at the north edge, at the west and east ends of the row of lanes and between the lanes are fences
# that no cell may enter, so every cell of the top stands in the band or in the channel under the lanes. Left open,
# they took 2,600 repair buffers and ring registers pushed out of a full band (top-groute-3). The taps in them are
# fixed and join their fence.
if {$level eq "cal_top"} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set lane_boxes {}
    for {set lane 0} {$lane < 4} {incr lane} {
        lappend lane_boxes [[$block findInst u_lane$lane] getBBox]
    }
    set lane_bottom [[lindex $lane_boxes 0] yMin]
    set lane_top [[lindex $lane_boxes 0] yMax]
    set fences [list north [list [$core xMin] $lane_top [$core xMax] [$core yMax]] \
        west [list [$core xMin] $lane_bottom [[lindex $lane_boxes 0] xMin] $lane_top] \
        east [list [[lindex $lane_boxes 3] xMax] $lane_bottom [$core xMax] $lane_top]]
    for {set lane 0} {$lane < 3} {incr lane} {
        lappend fences between$lane [list [[lindex $lane_boxes $lane] xMax] $lane_bottom \
            [[lindex $lane_boxes [expr {$lane + 1}]] xMin] $lane_top]
    }
    foreach {name box} $fences {
        lassign $box x0 y0 x1 y1
        set region [odb::dbRegion_create $block channel_$name]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set group [odb::dbGroup_create $region channel_$name]
        set taps 0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] && [$inst isFixed]} {
                set inst_box [$inst getBBox]
                if {[$inst_box xMin] >= $x0 && [$inst_box xMax] <= $x1 && [$inst_box yMin] >= $y0 && [$inst_box yMax] <= $y1} {
                    $group addInst $inst
                    incr taps
                }
            }
        }
        puts "channel $name: fence of [expr {($x1 - $x0) / double($dbu)}] x [expr {($y1 - $y0) / double($dbu)}] um, $taps fixed cells"
    }
}

# ROOT AREA
# The trunk's root, its region gates and their enable flops sit at the south centre, where the lane buses meet the
# divider and the log queue. Placed to the target density alone, the area reached 62% and the router left 48
# violations there, so its density is capped.
if {$level eq "cal_top"} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set root_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
    set root_y [expr {double([$die yMin]) / $dbu}]
    set root_blockage [create_blockage -region [list [expr {$root_x - $root_half_width}] $root_y \
        [expr {$root_x + $root_half_width}] [expr {$root_y + $root_height}]] -max_density $root_density]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $placement_density

# The cap holds only for global placement. The taps and end caps under it are fixed, which a blockage left in
# the database would fail at the legality check.
if {[info exists root_blockage]} {
    odb::dbBlockage_destroy $root_blockage
}

estimate_parasitics -placement
file mkdir $build/reports
report_worst_slack -max -digits 1 > $build/reports/place_timing.rpt
report_tns -digits 1 >> $build/reports/place_timing.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $build/reports/place_timing.rpt

write_db $build/place.odb
write_def $build/place.def
