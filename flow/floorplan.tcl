source [file join [file dirname [info script]] setup.tcl]

read_verilog $build/synth/$level.v
link_design $level
source [file join [file dirname [info script]] timing.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.27

# CORE AND ROWS
if {$level eq "cal_lane"} {
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    set core_area [expr {$cell_area * $scan_growth * $tree_growth / $target_utilization}]
    set sites [expr {round(sqrt($core_area / $core_aspect) / $site_width)}]
    set rows [expr {round($core_area / ($sites * $site_width) / $row_height)}]
    puts [format "core sizing: cells %.1f um2, core %.1f um2, %d sites x %d rows (%.2f x %.2f um)" \
        $cell_area $core_area $sites $rows [expr {$sites * $site_width}] [expr {$rows * $row_height}]]
    initialize_floorplan -sites $sites -rows $rows -core_space $core_margin -site $site_name
} else {
    # The lanes stand in one row above the band, with a channel on every side.
    set lane_master [[ord::get_db] findMaster cal_lane]
    set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
    set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
    set core_width [expr {4 * $lane_width + 5 * $lane_channel}]
    set core_height [expr {$band_height + $lane_channel + $lane_height + $lane_channel}]
    set sites [expr {int(ceil($core_width / $site_width))}]
    set rows [expr {int(ceil($core_height / $row_height))}]
    initialize_floorplan -sites $sites -rows $rows -core_space $core_margin -site $site_name
}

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
# clk_smp enters at the centre of the south edge, where the top's trunk meets every lane at the same point.
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set centre_x [expr {($die_left + $die_right) / 2.0}]
place_pin -pin_name $pin_centre_south -layer M5 -location [list $centre_x $die_bottom] -force_to_die_boundary

set_io_pin_constraint -pin_names [get_ports [lsearch -all -inline -not $pins_south $pin_centre_south]] -region bottom:*
set_io_pin_constraint -pin_names [get_ports $pins_north] -region top:*
if {[info exists side_pins_below_lanes] && $side_pins_below_lanes} {
    # Side pins stand beside the band and the channel under the lanes, so that their port buffers stay out of the
    # side channels.
    set side_span [format "%.3f-%.3f" $die_bottom [expr {$core_y + $band_height + $lane_channel}]]
    set_io_pin_constraint -pin_names [get_ports $pins_west] -region left:$side_span
    set_io_pin_constraint -pin_names [get_ports $pins_east] -region right:$side_span
} else {
    set_io_pin_constraint -pin_names [get_ports $pins_west] -region left:*
    set_io_pin_constraint -pin_names [get_ports $pins_east] -region right:*
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks

write_db $build/floorplan.odb
write_def $build/floorplan.def
