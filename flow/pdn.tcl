source [file join [file dirname [info script]] setup.tcl]

read_db $build/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "cal_lane"} {
    # RAILS AND STRAPS
    define_pdn_grid -name core -voltage_domains CORE -pins M5
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 1.5
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
} else {
    # M8 and M9 have no resistance in the platform, which stops the drop analysis. These are the extraction
    # rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    # RAILS, BAND STRAPS AND MESH
    # The M9 mesh is the top's supply pin, since the pads sit over it.
    define_pdn_grid -name core -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 1.5
    # The lanes' signal pins sit on M5 at their south and north edges, and the router climbs from them through
    # M6. A strap pair on M6 across such an edge left shorts to the pins, so the offset puts both edges as far
    # from the pairs as the pitch allows.
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set core_y [expr {double([[[ord::get_db_block] getCoreArea] yMin]) / $dbu}]
    set lane_box [[[ord::get_db_block] findInst u_lane0] getBBox]
    set lane_edges [list [expr {double([$lane_box yMin]) / $dbu - $core_y}] [expr {double([$lane_box yMax]) / $dbu - $core_y}]]
    set pair_height [expr {2 * 0.288 + 0.096}]
    set m6_offset 0.0
    set best_clearance -1.0
    for {set step 0} {$step < 100} {incr step} {
        set offset [expr {$step * $strap_pitch / 100.0}]
        set clearance $strap_pitch
        foreach edge $lane_edges {
            set phase [expr {fmod($edge - $offset + 100 * $strap_pitch, $strap_pitch)}]
            set gap [expr {$phase < $pair_height ? 0.0 : min($phase - $pair_height, $strap_pitch - $phase)}]
            set clearance [expr {min($clearance, $gap)}]
        }
        if {$clearance > $best_clearance} {
            set best_clearance $clearance
            set m6_offset $offset
        }
    }
    puts [format "M6 straps at offset %.3f um, %.2f um clear of the lane edges" $m6_offset $best_clearance]
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $m6_offset

    # The drop analysis loads a lane at the centre of each of its M5 pins, so one more M6 pair crosses the die
    # on the lanes' mid-height, where it takes that current straight up through one via per pin.
    set lane_middle [expr {double([$lane_box yMin] + [$lane_box yMax]) / 2.0 / $dbu}]
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
        -offset [expr {$lane_middle - $core_y - (0.288 + 0.096) / 2.0}] -number_of_straps 1
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch [expr {2 * $strap_pitch}] -offset 2.0

    # M8 may be 2 um wide at most. Every 6 um a pair, with a VSS strap on the lanes' mid-height.
    add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch $mesh_pitch \
        -offset [expr {fmod($lane_middle - $core_y, $mesh_pitch)}]

    # M9 may also be 2 um wide at most, so each bump sits on a group of fingers: three of VDD and four of VSS in
    # every half bump pitch, with the first VDD and the second VSS finger on the bump columns.
    set core_x [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / $dbu}]
    set finger_pitch [expr {($bump_vss_x - $bump_vdd_x) / 4.0}]
    add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing [expr {$finger_pitch - 2.0}] -pitch [expr {$bump_pitch / 2.0}] \
        -offset [expr {$bump_vdd_x - $core_x}] -nets {VDD VDD VDD VSS VSS VSS VSS}
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    # The default via arrays between M6 and M7, and between M8 and M9, break the deck's cut spacing.
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

    # LANE PINS
    # A narrow M7 pair over every pair of the lanes' M5 pins. This grid takes the place of the core's M7 over the
    # lanes, while the core's M6 straps still cross them. Pairs 0.544 um wide left the global route 11,900 tracks
    # short after repair, because the capture and figure buses cross the lanes on M7.
    define_pdn_grid -name lanes -voltage_domains CORE -macro -cells cal_lane
    set lane_master [[ord::get_db] findMaster cal_lane]
    set pin_centres {}
    foreach net {VSS VDD} {
        set boxes [[lindex [[$lane_master findMTerm $net] getMPins] 0] getGeometry]
        set first [lindex [lsort -real -index 0 [lmap box $boxes {list [$box xMin] [$box xMax]}]] 0]
        lappend pin_centres [expr {([lindex $first 0] + [lindex $first 1]) / 2.0 / $dbu}]
    }
    set pin_pair_centre [expr {([lindex $pin_centres 0] + [lindex $pin_centres 1]) / 2.0}]
    add_pdn_stripe -grid lanes -layer M7 -width 0.288 -spacing 0.128 -pitch $strap_pitch \
        -offset [expr {$pin_pair_centre - (0.288 + 0.128) / 2.0}]
    add_pdn_connect -grid lanes -layers {M5 M6}
    add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid lanes -layers {M7 M8}

    # SRAM GRID
    # The fakeram supply pins run on M4; M5 straps over each macro take them up to the M6 straps.
    define_pdn_grid -name rams -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_128x64} -halo {2.0 2.0 2.0 2.0}
    add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
    add_pdn_connect -grid rams -layers {M4 M5}
    add_pdn_connect -grid rams -layers {M5 M6}
}

pdngen

write_db $build/pdn.odb
write_def $build/pdn.def
