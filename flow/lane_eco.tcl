set corners {SS FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

read_db $::env(ECO_START)
source [file join [file dirname [info script]] timing.tcl]
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_common.tcl]
file mkdir $build/reports
set report [open $build/reports/eco_round.rpt w]

# START STATE
# Places, masters and statuses of the routed lane's cells, to hold them and to count what the round changed.
set start_place [dict create]
set start_master [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} continue
    dict set start_place [$inst getName] [$inst getLocation]
    dict set start_master [$inst getName] $master
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_state [cell_state]
set start_slvt [llength [lsearch -all -glob [dict values $start_master] *_ASAP7_75t_SL]]

# The fillers go, so that new cells find free sites, and all that no new cell takes are put back in the final
# session under their own names and places.
set fillers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FILLER* $master]} continue
    lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
}
set file [open $build/eco_fillers.tcl w]
puts $file [list set start_fillers $fillers]
close $file
remove_fillers

# NETLIST EDITS
# The edits come from the patched RTL's synthesis (scripts/eco_patch.py). A new register stands on its anchor's
# place until legalization, and a new gate at the mean place of the cells that it connects.
set touched_nets {}
proc eco_net {name} {
    odb::dbNet_create $::block $name
}
proc eco_cell {name master anchor} {
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        error "ECO: no cell $master"
    }
    set inst [odb::dbInst_create $::block $lib_master $name]
    if {$anchor ne ""} {
        set place [[$::block findInst $anchor] getLocation]
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
    }
}
proc eco_connect {inst pin net} {
    set db_inst [$::block findInst $inst]
    set db_net [$::block findNet $net]
    if {$db_inst eq "NULL" || $db_net eq "NULL"} {
        error "ECO: $inst or $net not found"
    }
    set iterm [$db_inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched_nets [$old getName]
        $iterm disconnect
    }
    $iterm connect $db_net
    lappend ::touched_nets $net
}
proc eco_remove {inst} {
    set db_inst [$::block findInst $inst]
    foreach iterm [$db_inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend ::touched_nets [$net getName]
        }
    }
    odb::dbInst_destroy $db_inst
}

source $::env(ECO_PATCH)
join_supplies

proc neighbour_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
            lassign [$other_inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
for {set pass 0} {$pass < 8} {incr pass} {
    set unplaced 0
    foreach name $eco_new_cells {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] ne "NONE"} continue
        set centre [neighbour_centre $inst]
        if {$centre eq ""} {
            incr unplaced
            continue
        }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    if {$unplaced == 0} break
}
if {$unplaced > 0} {
    error "ECO: $unplaced new cells have no placed neighbour"
}

# LEGALIZATION
# Only new and resized cells may move: every other cell is locked around the placer and then given back its status.
legalize
estimate_parasitics -placement
puts $report "placed: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps (placement estimate)"

# HAND-OVER TO THE ROUTER
# The wires of every net whose pins changed or moved are taken off. The router's own session holds every other
# wire (flow/eco_route.tcl).
puts $report "nets to route: [release_touched $start_state $build/eco_touched_1.txt]"
write_def $build/eco_edit_1.def
write_start_state $build/eco_start.tcl
write_reference_state $start_state $build/eco_state_1.tcl
close $report
