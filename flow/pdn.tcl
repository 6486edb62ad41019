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
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch [expr {2 * $strap_pitch}] -offset 2.0
    add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset 4.0
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset 4.0
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    # The default via arrays between M6 and M7, and between M8 and M9, break the deck's cut spacing.
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

    # LANE PINS
    # Each lane's M5 supply pins are joined from the M6 straps that cross it.
    define_pdn_grid -name lanes -voltage_domains CORE -macro -cells cal_lane
    add_pdn_connect -grid lanes -layers {M5 M6}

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
