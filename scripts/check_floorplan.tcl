set level $::env(CHECK_LEVEL)
set layout $::env(CHECK_DEF)
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir $level.tcl]
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
    source $::env(CHECK_SETTINGS)
}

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
    format %.2f [expr {double($value) / $::dbu}]
}

# ROUTING LAYERS
# Partitions route to M5 and the top to M7.
set required_layer [dict get {cal_lane M5 cal_top M7} $level]
if {$top_routing_layer ne $required_layer} {
    lappend failures "top routing layer is $top_routing_layer, the requirement is $required_layer"
}
set highest [[[ord::get_db_tech] findLayer $required_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $highest} {
                lappend failures "pin [$bterm getName] is on [[$box getTechLayer] getName], above $required_layer"
            }
        }
    }
}

# PIN EDGES
# The settings must put sample inputs and trim outputs south, corrected outputs north and the ring west, and the
# design must have each pin on the edge that the settings name.
set required_edges {
    cal_lane {in_data south in_valid south out_data north out_valid north ring_in_data west ring_in_valid west}
    cal_top {in_data south in_valid south trim_data south out_data north out_valid north ring_in_data west ring_in_valid west ring_out_data west ring_out_valid west}
}
# A pattern names one pin, or a bus as name[*].
proc pin_matches {pattern name} {
    if {[regexp {^(.*)\[\*\]$} $pattern -> bus]} {
        return [regexp "^[string map {[ \\[ ] \\]} $bus]\\\[\[0-9\]+\\\]\$" $name]
    }
    return [expr {$pattern eq $name}]
}
set edge_of {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach edge {south north west east} {
        foreach pattern [set pins_$edge] {
            if {[pin_matches $pattern $name]} {
                dict set edge_of $name $edge
            }
        }
    }
    if {[info exists pin_centre_south] && $name eq $pin_centre_south} {
        dict set edge_of $name south
    }
}
dict for {bus edge} [dict get $required_edges $level] {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![pin_matches $bus $name] && ![pin_matches "$bus\[*\]" $name]} continue
        if {![dict exists $edge_of $name] || [dict get $edge_of $name] ne $edge} {
            lappend failures "settings: $name must be on the $edge edge"
        }
    }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $edge_of $name]} {
        lappend failures "settings name no edge for pin $name"
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    if {$nearest ne [dict get $edge_of $name]} {
        lappend failures "pin $name is on the $nearest edge, the settings put it [dict get $edge_of $name]"
    }
}

# UTILIZATION
# Placed cells grow by the clock tree and repair still to come, and the routed partition is to sit at 62%.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$level eq "cal_lane"} {
    set projected [expr {$cell_area * $tree_growth / $core_area}]
    puts [format "utilization: placed %.1f%%, projected after tree and repair %.1f%%" \
        [expr {100 * $cell_area / $core_area}] [expr {100 * $projected}]]
    if {abs($projected - $target_utilization) > 0.04} {
        lappend failures [format "projected utilization %.1f%% is not within 4 points of %.0f%%" \
            [expr {100 * $projected}] [expr {100 * $target_utilization}]]
    }
} else {
    set aspect [expr {double([$die dx]) / [$die dy]}]
    puts [format "die %s x %s um, aspect %.2f" [microns [$die dx]] [microns [$die dy]] $aspect]
    if {$aspect < 1.8 || $aspect > 2.2} {
        lappend failures [format "die aspect %.2f is not about 2:1" $aspect]
    }
}

# MACROS AND KEEP-OUTS
# Lanes stand R0. Each error history buffer is mirrored so that its pins face those of the slope buffer.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set name [$macro getName]
    set orient [$macro getOrient]
    if {[string match u_lane* $name] || [string match *u_est_log* $name] || [string match *u_hist_slope* $name]} {
        set wanted R0
    } elseif {[string match *u_hist_err* $name]} {
        set wanted MY
    } else {
        set wanted $orient
    }
    if {$orient ne $wanted} {
        lappend failures "macro $name is $orient, it must be $wanted"
    }
}
if {[llength $macros]} {
    set halo [expr {round($macro_halo * $dbu)}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set box [$inst getBBox]
        foreach macro $macros {
            if {[string match u_lane* [$macro getName]]} continue
            set keep [$macro getBBox]
            if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo \
                && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
                lappend failures "cell [$inst getName] lies in the keep-out of [$macro getName]"
            }
        }
    }

    # Channels between neighbouring lanes are at most 10 um.
    set lane_edges {}
    foreach macro $macros {
        if {[string match u_lane* [$macro getName]]} {
            lappend lane_edges [list [[$macro getBBox] xMin] [[$macro getBBox] xMax]]
        }
    }
    set lane_edges [lsort -integer -index 0 $lane_edges]
    for {set index 1} {$index < [llength $lane_edges]} {incr index} {
        set channel [expr {[lindex $lane_edges $index 0] - [lindex $lane_edges $index-1 1]}]
        if {$channel > 10 * $dbu} {
            lappend failures "channel of [microns $channel] um between lanes, over 10 um"
        }
    }
}

# CHANNELS
# The channels at the north edge, at the west and east ends of the row of lanes and between the lanes hold no cell
# of the top but port buffers and cells on a net with a pin in that channel or on its edge.
if {$level eq "cal_top"} {
    set lane_boxes {}
    foreach edges $lane_edges {
        foreach macro $macros {
            if {[string match u_lane* [$macro getName]] && [[$macro getBBox] xMin] == [lindex $edges 0]} {
                lappend lane_boxes [$macro getBBox]
            }
        }
    }
    set lane_bottom [[lindex $lane_boxes 0] yMin]
    set lane_top [[lindex $lane_boxes 0] yMax]
    set channels [list north [list [$die xMin] $lane_top [$die xMax] [$die yMax]] \
        west [list [$die xMin] $lane_bottom [[lindex $lane_boxes 0] xMin] $lane_top] \
        east [list [[lindex $lane_boxes end] xMax] $lane_bottom [$die xMax] $lane_top]]
    for {set index 1} {$index < [llength $lane_boxes]} {incr index} {
        lappend channels "between lanes [expr {$index - 1}] and $index" [list [[lindex $lane_boxes $index-1] xMax] \
            $lane_bottom [[lindex $lane_boxes $index] xMin] $lane_top]
    }
    proc in_box {x y box} {
        lassign $box x0 y0 x1 y1
        expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
    }
    proc box_centre {box} {
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    # A pin counts where the centre of its shapes lies in the channel or on its edge.
    proc net_has_pin_in {net box} {
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                if {[in_box {*}[box_centre [$bpin getBBox]] $box]} {
                    return 1
                }
            }
        }
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock] && [in_box {*}[box_centre [$iterm getBBox]] $box]} {
                return 1
            }
        }
        return 0
    }
    set channel_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        lassign [box_centre [$inst getBBox]] x y
        foreach {channel box} $channels {
            if {![in_box $x $y $box]} continue
            set served 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [net_has_pin_in $net $box]} {
                    set served 1
                    break
                }
            }
            if {$served} {
                incr channel_cells
            } else {
                lappend failures "cell [$inst getName] ([$master getName]) stands in the channel $channel"
            }
        }
    }
    puts "channels: $channel_cells cells on nets with a pin in their channel"
}

# SCAN CHAINS
# Each chain runs from its scan_in port through SI pins (and lockup latches) to its scan_out port, on one clock,
# within the length limit, and never ends inside a synchroniser. At the top a chain may pass a lane's chain first.
proc clock_port {net} {
    set start [$net getName]
    if {[info exists ::clock_of($start)]} {
        return $::clock_of($start)
    }
    set ::clock_of($start) [find_clock_port $net]
}
proc find_clock_port {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
}
# Buffers and inverter pairs that repair put on a chain lead on to a scan input, a lockup latch or a scan output.
proc leads_to_scan {inst} {
    set front [list $inst]
    for {set depth 0} {$depth < 20 && [llength $front]} {incr depth} {
        set next {}
        foreach buffer $front {
            if {![regexp {^(BUF|HB|INV)} [[$buffer getMaster] getName]]} continue
            set net [[$buffer findITerm Y] getNet]
            if {$net eq "NULL"} continue
            if {[llength [lsearch -all -inline -glob [lmap bterm [$net getBTerms] {$bterm getName}] scan_out*]]} {
                return 1
            }
            foreach iterm [$net getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup* [[$iterm getInst] getName]])} {
                    return 1
                }
                if {$pin eq "A"} {
                    lappend next [$iterm getInst]
                }
            }
        }
        set front $next
    }
    return 0
}
# Follows a chain from net to its scan_out port and returns its flops. Runs of the top that follow a lane's chain
# start at the lane's scan output and count the lane's flops in lane_flops.
proc trace_chain {chain clock net lane_flops} {
    global failures chain_next scan_max_length
    set length 0
    set last ""
    while {$net ne "NULL" && ![llength [lsearch -all -inline -glob [lmap bterm [$net getBTerms] {$bterm getName}] scan_out*]]} {
        set next ""
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup* [$inst getName]])} {
                set next $inst
            }
        }
        if {$next eq ""} {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "A" && [leads_to_scan [$iterm getInst]]} {
                    set next [$iterm getInst]
                }
            }
        }
        if {$next eq ""} {
            lappend failures "chain $chain breaks at net [$net getName]"
            break
        }
        if {[string match SDFH* [[$next getMaster] getName]]} {
            incr length
            if {$last ne ""} {
                set chain_next([$last getName]) [$next getName]
            }
            set last $next
            set flop_clock [clock_port [[$next findITerm CLK] getNet]]
            if {$flop_clock ne $clock} {
                lappend failures "chain $chain is on $clock but [$next getName] is on $flop_clock"
            }
            set net [[$next findITerm QN] getNet]
        } elseif {[string match scan_lockup* [$next getName]]} {
            set net [[$next findITerm Q] getNet]
        } else {
            set net [[$next findITerm Y] getNet]
        }
    }
    set bterms [expr {$net eq "NULL" ? {} : [lmap bterm [$net getBTerms] {$bterm getName}]}]
    if {"scan_out\[$chain\]" ni $bterms} {
        lappend failures "chain $chain does not end at scan_out\[$chain\]"
    }
    if {$length + $lane_flops > $scan_max_length} {
        lappend failures "chain $chain has [expr {$length + $lane_flops}] flops, over $scan_max_length"
    }
    if {$last ne "" && [regexp {stage\\?\[(\d+)\\?\]} [$last getName] -> stage] && $stage == 0} {
        lappend failures "chain $chain ends on synchroniser stage [$last getName]"
    }
    puts "chain $chain on $clock: [expr {$length + $lane_flops}] flops, $length of this level"
    return $length
}

set chained 0
foreach {clock span} $scan_chains {
    lassign $span first_chain last_chain
    for {set chain $first_chain} {$chain <= $last_chain} {incr chain} {
        incr chained [trace_chain $chain $clock [[$block findBTerm "scan_in\[$chain\]"] getNet] 0]
    }
}

# Chain 16c+k of the top passes chain k of lane c, whose clock and flops the lane's chain report beside its abstract
# gives.
if {$level eq "cal_top"} {
    set lane_report [open [file join [file dirname $::env(LANE_LEF)] reports scan_chains.rpt]]
    set columns [split [gets $lane_report]]
    while {[gets $lane_report line] >= 0} {
        foreach column $columns value [split $line] {
            set field($column) $value
        }
        for {set lane 0} {$lane < 4} {incr lane} {
            set chain [expr {16 * $lane + $field(chain)}]
            set lane_pin [[$block findInst u_lane$lane] findITerm "scan_out\[$field(chain)\]"]
            incr chained [trace_chain $chain $field(clock) [$lane_pin getNet] $field(flops)]
        }
    }
    close $lane_report
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr scan_flops

    # A synchroniser stage that is not the last must shift straight into the next stage.
    set name [$inst getName]
    if {[regexp {^(.*stage\\?\[)(\d+)(\\?\].*)$} $name -> head stage tail]} {
        set following "$head[expr {$stage + 1}]$tail"
        if {[$block findInst $following] ne "NULL" \
            && (![info exists chain_next($name)] || $chain_next($name) ne $following)} {
            lappend failures "synchroniser stage $name does not shift into $following"
        }
    }
}
if {$chained != $scan_flops} {
    lappend failures "$chained flops in chains, $scan_flops scan flops in the design"
}

# RESULT
if {[llength $failures]} {
    foreach failure [lsort -unique $failures] {
        puts "FLOORPLAN CHECK FAILED: $failure"
    }
    exit 1
}
puts "floorplan check passed: $level"
