set level $::env(CHECK_LEVEL)
set layout $::env(CHECK_DEF)
source [file join [file dirname [info script]] read_layout.tcl]
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc microns {value} {
    expr {double($value) / $::dbu}
}

# SLVT SHARE
# Logic cells only: taps and fillers have no Vt that matters.
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match FILLER* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "slvt: %d of %d cells, %.1f%% (limit 32%%)" $slvt $cells $slvt_share]
if {$slvt_share > 32.0} {
    lappend failures [format "SLVT share %.1f%% is over 32%%" $slvt_share]
}

# UTILIZATION
# Cells, taps and macros over the core, as sign-off counts it. The lane must round to 62% or less, and a lane under
# 60% would waste die.
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %.1f%% of %.1f um2" $utilization $core_area]
if {$level eq "cal_lane" && ($utilization >= 62.5 || $utilization < 60.0)} {
    lappend failures [format "lane utilization %.1f%% does not round to 60 to 62%%" $utilization]
}

# DIE AND CHANNELS
if {$level eq "cal_top"} {
    set aspect [expr {double([$die dx]) / [$die dy]}]
    puts [format "die: %.2f x %.2f um, aspect %.2f" [microns [$die dx]] [microns [$die dy]] $aspect]
    if {$aspect < 1.8 || $aspect > 2.2} {
        lappend failures [format "die aspect %.2f is not about 2:1" $aspect]
    }

    # Gaps beside each lane: to its neighbours, to the west and east edges, to the north edge and down to the band.
    set lanes {}
    set band_top [$die yMin]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[string match u_lane* [$inst getName]]} {
            lappend lanes [$inst getBBox]
        } else {
            set band_top [expr {max($band_top, [[$inst getBBox] yMax])}]
        }
    }
    set lanes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $lanes]
    set channels [list west [expr {[[lindex $lanes 0] xMin] - [$die xMin]}] east [expr {[$die xMax] - [[lindex $lanes end] xMax]}]]
    for {set index 1} {$index < [llength $lanes]} {incr index} {
        lappend channels "lane [expr {$index - 1}] to $index" [expr {[[lindex $lanes $index] xMin] - [[lindex $lanes $index-1] xMax]}]
    }
    foreach lane $lanes {
        lappend channels north [expr {[$die yMax] - [$lane yMax]}] band [expr {[$lane yMin] - $band_top}]
    }
    set widest 0.0
    foreach {name width} $channels {
        set widest [expr {max($widest, [microns $width])}]
        if {[microns $width] > 10.0} {
            lappend failures [format "channel %s is %.2f um, over 10 um" $name [microns $width]]
        }
    }
    puts [format "channels: widest %.2f um (limit 10 um)" $widest]
}

# PIN EDGES
set edges {
    cal_lane {in_data south in_valid south cap_err south cap_slope south est_skew south fig_sel south
        fig_err_pow south fig_slope_pow south fig_epoch south ring_busy south clk_smp south
        out_data north out_valid north ring_in_data west ring_in_valid west ring_out_data east ring_out_valid east}
    cal_top {in_data south in_valid south trim_data south clk_trim_out south clk_smp south
        out_data north out_valid north clk_ring west rst_ring_n west ring_in_data west ring_in_valid west
        ring_out_data west ring_out_valid west}
}
set checked 0
foreach bterm [$block getBTerms] {
    set bus [regsub {\[\d+\]$} [$bterm getName] {}]
    if {![dict exists [dict get $edges $level] $bus]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set wanted [dict get $edges $level $bus]
    if {$nearest ne $wanted} {
        lappend failures "pin [$bterm getName] is on the $nearest edge, it must be on the $wanted edge"
    }
    incr checked
}
puts "pin edges: $checked pins checked"

foreach failure $failures {
    puts "LAYOUT CHECK FAILED ($level): $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "layout checks passed: $level"
