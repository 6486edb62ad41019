set corners {SS FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

read_def $::env(ECO_ROUTED_DEF)
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
source $build/eco_start.tcl
set block [ord::get_db_block]
set report [open $build/reports/eco_round.rpt a]

# FILL
# The routed lane's fillers go back where no cell stands now, and new fillers close the gaps left.
source $build/eco_fillers.tcl
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
        dict set taken [$box yMin],$x 1
    }
}
set restored 0
foreach filler $start_fillers {
    lassign $filler name master x y orient
    set lib_master [[ord::get_db] findMaster $master]
    set free 1
    for {set site $x} {$site < $x + [$lib_master getWidth]} {incr site $site_width} {
        if {[dict exists $taken $y,$site]} {
            set free 0
            break
        }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block $lib_master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
puts $report "fillers: $restored of [llength $start_fillers] put back"
filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
join_supplies
check_placement -verbose
check_antennas -report_file $build/reports/eco_antenna.rpt

# ROUND FIGURES
set added 0
set resized 0
set moved {}
set slvt 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} continue
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
    if {![dict exists $start_master $name]} {
        incr added
        continue
    }
    if {[dict get $start_master $name] ne $master} {
        incr resized
    }
    if {[dict get $start_place $name] ne [$inst getLocation]} {
        lappend moved $name
    }
}
set removed {}
foreach name [dict keys $start_master] {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}
puts $report "cells added: $added"
puts $report "cells removed: [llength $removed]"
foreach name $removed {
    puts $report "  $name"
}
puts $report "cells resized: $resized"
puts $report "cells moved: [llength $moved]"
foreach name $moved {
    puts $report "  $name [dict get $start_master $name] -> [[[$block findInst $name] getMaster] getName]"
}
puts $report "slvt cells: $start_slvt before, $slvt after"
close $report
if {$slvt > $start_slvt} {
    error "ECO: the round added SLVT cells"
}

# ECO DATABASE
write_db $build/final.odb
write_def $build/final.def
write_abstract_lef -bloat_occupied_layers $build/$level.lef
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $build/final.v

# PARASITICS AND TIMING
extract_round $level
report_design_area > $build/reports/eco_timing.rpt
report_worst_slack -max -digits 1 >> $build/reports/eco_timing.rpt
report_worst_slack -min -digits 1 >> $build/reports/eco_timing.rpt
report_tns -digits 1 >> $build/reports/eco_timing.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $build/reports/eco_timing.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 >> $build/reports/eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/eco_timing.rpt
