source [file join [file dirname [info script]] setup.tcl]

read_verilog $build/synth/$level.v
link_design $level
source [file join [file dirname [info script]] timing.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] pins $level.tcl]
if {$dbu != $pin_table_dbu} {
    error "the pin table is in $pin_table_dbu units a micron, the design in $dbu"
}

# CORE AND ROWS
# Both outlines are release 1.2's, so that the grade takes its place in the chip.
proc to_dbu {values} {
    lmap value $values {expr {round($value * $::dbu)}}
}
if {$level eq "cal_top"} {
    # The lanes stand in one row above the band, with a channel on every side, and that must give the table's outline.
    set site_width 0.054
    set row_height 0.27
    set lane_master [[ord::get_db] findMaster cal_lane]
    set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
    set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
    set core_width [expr {4 * $lane_width + 5 * $lane_channel}]
    set core_height [expr {$band_height + $lane_channel + $lane_height + $lane_channel}]
    set sites [expr {int(ceil($core_width / $site_width))}]
    set rows [expr {int(ceil($core_height / $row_height))}]
    set core_right [expr {$core_margin + $sites * $site_width}]
    set core_top [expr {$core_margin + $rows * $row_height}]
    set derived_core [to_dbu [list $core_margin $core_margin $core_right $core_top]]
    set derived_die [to_dbu [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]]]
    if {$derived_core ne [to_dbu $pin_table_core] || $derived_die ne [to_dbu $pin_table_die]} {
        error "lanes and channels give core $derived_core and die $derived_die, the pin table\
            [to_dbu $pin_table_core] and [to_dbu $pin_table_die]"
    }
}
initialize_floorplan -die_area $pin_table_die -core_area $pin_table_core -site $pin_table_site

set die [$block getDieArea]
set core [$block getCoreArea]
set row_sites [lsort -unique -integer [lmap row [$block getRows] {$row getSiteCount}]]
set row_count [llength [$block getRows]]
if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne [to_dbu $pin_table_die]
    || [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] ne [to_dbu $pin_table_core]
    || $row_sites ne $pin_table_sites || $row_count != $pin_table_rows} {
    error "the floorplan has die [$die xMin] [$die yMin] [$die xMax] [$die yMax], core [$core xMin] [$core yMin]\
        [$core xMax] [$core yMax] and rows of $row_sites sites x $row_count, not the pin table's outline"
}
puts "core and rows: $pin_table_sites sites x $row_count rows, die $pin_table_die um"

source $platform/openRoad/make_tracks.tcl
align_tracks

set_routing_layers -signal M2-$top_routing_layer -clock M2-$top_routing_layer

# MACROS
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
if {$level eq "cal_top"} {
    # Lanes in a row above the band, all R0
    set lane_y [expr {$core_y + $band_height + $lane_channel}]
    for {set lane 0} {$lane < 4} {incr lane} {
        set lane_x [expr {$core_x + $lane_channel + $lane * ($lane_width + $lane_channel)}]
        place_macro -macro_name u_lane$lane -location [list $lane_x $lane_y] -orientation R0
    }

    # History buffers under their lane, pins facing each other across the capture column. The fakeram pins are on
    # the left edge, so the error buffer is mirrored about its vertical axis to bring them to its right edge. The
    # inner lanes keep their buffers 9 um in from the centre, which leaves the log a gap at the die centre.
    set ram_y [expr {$core_y + $band_height - 42.0}]
    set centre_x [expr {$core_x + $core_width / 2.0}]
    foreach ram [$block getInsts] {
        set name [$ram getName]
        if {![[$ram getMaster] isBlock] || [string match u_lane* $name]} continue
        set ram_width [expr {double([[$ram getMaster] getWidth]) / $dbu}]
        set ram_height [expr {double([[$ram getMaster] getHeight]) / $dbu}]
        if {[regexp {u_hist_(err|slope)\\?\[(\d)\\?\]} $name -> kind lane]} {
            set lane_x [expr {$core_x + $lane_channel + $lane * ($lane_width + $lane_channel)}]
            if {$kind eq "err"} {
                set inset [expr {$lane == 2 ? 9.0 : 2.0}]
                place_macro -macro_name $name -location [list [expr {$lane_x + $inset}] $ram_y] -orientation MY
            } else {
                set inset [expr {$lane == 1 ? 9.0 : 2.0}]
                place_macro -macro_name $name -location [list [expr {$lane_x + $lane_width - $ram_width - $inset}] $ram_y] -orientation R0
            }
        } elseif {[string match *u_est_log* $name]} {
            set log_y [expr {$ram_y + 42.0 - $ram_height}]
            place_macro -macro_name $name -location [list [expr {$centre_x - $ram_width / 2.0}] $log_y] -orientation R0
        }
    }
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2.0 -halo_width_y 2.0

# PINS
# Every signal pin stands where release 1.2 had it, and the netlist must have exactly the table's ports.
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set listed [lmap pin $pin_table_pins {lindex $pin 0}]
set missing {}
foreach name $listed {
    if {$name ni $ports} {
        lappend missing $name
    }
}
set unlisted {}
foreach name $ports {
    if {$name ni $listed} {
        lappend unlisted $name
    }
}
if {[llength $missing] || [llength $unlisted]} {
    error "pin table ports missing from the design: [lrange $missing 0 9], design ports missing from the table:\
        [lrange $unlisted 0 9]"
}

# Pins are placed fixed. Each shape is read back, so that a pin placed or sized otherwise than the table stops the
# stage.
foreach pin $pin_table_pins {
    lassign $pin name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
set moved 0
foreach pin $pin_table_pins {
    lassign $pin name layer x y width height
    set wanted [to_dbu [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] \
        [expr {$y + $height / 2}]]]
    set got {}
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] {
            lappend got [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {$got ne [list [list $layer {*}$wanted]]} {
        puts "pin $name is at $got, the table has $layer $wanted"
        incr moved
    }
}
if {$moved} {
    error "$moved pins differ from the pin table"
}
puts "pins: [llength $pin_table_pins] placed from the pin table"

write_db $build/floorplan.odb
write_def $build/floorplan.def
