set view_corner $::env(FLOW_VIEW_CORNER)
set corners [list $view_corner]
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

read_db $build/final.odb

# CONSTRAINTS WITHOUT PORT DRIVERS
# The timing model would count the driving cell of the clock port into every arc, about 25 ps, so the views are
# written from a copy of the constraints without set_driving_cell.
set view_dir $::env(FLOW_VIEW_DIR)
set sdc_dir $view_dir/sdc_$view_corner
file mkdir $sdc_dir
foreach path [glob [file dirname $::env(FLOW_SDC)]/${level}_*.sdc] {
    set source [open $path]
    set copy [open $sdc_dir/[file tail $path] w]
    foreach line [split [read $source] \n] {
        if {![string match set_driving_cell* [string trim $line]]} {
            puts $copy $line
        }
    }
    close $source
    close $copy
}
read_sdc $sdc_dir/[file tail $::env(FLOW_SDC)]
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_VIEW_SPEF)

# TIMING VIEW
# One corner a session, so that the fast view does not take the slow clock-to-output.
write_timing_model -library_name ${level}_$view_corner $view_dir/${level}_$view_corner.lib
