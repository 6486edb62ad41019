# Procedures that the ECO round's sessions share. Each session keeps the routed lane's places, masters and statuses
# in start_place, start_master and start_status, and the nets whose wires it took off in touched_nets.

proc legalize {} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_master $name] && [dict get $::start_master $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_status $name]} {
            $inst setPlacementStatus [dict get $::start_status $name]
        }
    }
    check_placement -verbose
}

# Places and masters of the placed cells, fillers aside.
proc cell_state {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master]} continue
        dict set state [$inst getName] [list $master [$inst getLocation]]
    }
    return $state
}

# Takes the wires off every net of a cell that is new, resized or moved since the state given, and off the nets
# that the edits named, and lists those nets in a file. Returns their count.
proc release_touched {state listing} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master]} continue
        if {![dict exists $state $name] || [dict get $state $name] ne [list $master [$inst getLocation]]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                    lappend ::touched_nets [$net getName]
                }
            }
        }
    }
    set names {}
    foreach name [lsort -unique $::touched_nets] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend names [$net getName]
    }
    set names [lsort -unique $names]
    set file [open $listing w]
    puts $file [join $names \n]
    close $file
    set ::touched_nets {}
    return [llength $names]
}

# The supplies of new cells and fillers, as the power grid stage joins them.
proc join_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

proc write_reference_state {state path} {
    set file [open $path w]
    puts $file [list set reference_state $state]
    close $file
}

proc write_start_state {path} {
    set file [open $path w]
    puts $file [list set ::start_place $::start_place]
    puts $file [list set ::start_master $::start_master]
    puts $file [list set ::start_status $::start_status]
    puts $file [list set ::start_slvt $::start_slvt]
    close $file
}

proc extract_round {name} {
    global build platform corners
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    file mkdir $build/parasitics
    write_spef $build/parasitics/$name.spef
    foreach corner $corners {
        read_spef -corner $corner $build/parasitics/$name.spef
    }
}
