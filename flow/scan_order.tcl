# Returns the one scan pin that a net reaches through buffers: a scan input, a lockup latch's D or a scan output
# buffer's input. Buffers passed on the way are kept in scan_buffers, since re-stitching may leave them without loads.
proc next_scan_pin {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([string match SDFH* $master] && $pin eq "SI")
                || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")
                || ([string match scan_out_buffer_* [$inst getName]] && $pin eq "A")} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend ::scan_buffers [$inst getName]
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan order: net [$net getName] reaches [llength $found] scan pins"
    }
    return [lindex $found 0]
}

# The clock net that feeds a clock net through a buffer, an inverter or a clock gate, or NULL at the root.
proc parent_clock_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [[$driver findITerm CLK] getNet]
        }
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            return [[$driver findITerm A] getNet]
        }
    }
    return NULL
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Index of the group (a list of flops) that holds the flop nearest to point.
proc nearest_group {point groups} {
    set best 0
    set best_distance ""
    set index 0
    foreach group $groups {
        foreach flop $group {
            set gap [distance $point [centre $flop]]
            if {$best_distance eq "" || $gap < $best_distance} {
                set best $index
                set best_distance $gap
            }
        }
        incr index
    }
    return $best
}

# Appends the units below a clock net to the order, depth first. The net's own units and its branches go latest
# first, and those within scan_order_bucket of the latest one left are taken by nearest neighbour.
proc walk_clock_tree {tree_name net point_name order_name} {
    upvar $tree_name tree $point_name point $order_name order
    global scan_order_bucket
    set items {}
    if {[info exists tree(own,$net)]} {
        lappend items [list $tree(own_latest,$net) [concat {*}$tree(own,$net)] {} $tree(own,$net)]
    }
    if {[info exists tree(children,$net)]} {
        foreach child $tree(children,$net) {
            lappend items [list $tree(latest,$child) $tree(flops,$child) $child {}]
        }
    }
    set items [lsort -real -decreasing -index 0 $items]
    while {[llength $items]} {
        set floor [expr {[lindex $items 0 0] - $scan_order_bucket}]
        set window {}
        foreach item $items {
            if {[lindex $item 0] < $floor} break
            lappend window [lindex $item 1]
        }
        set pick [nearest_group $point $window]
        lassign [lindex $items $pick] latest flops child units
        set items [lreplace $items $pick $pick]
        if {$child ne ""} {
            walk_clock_tree tree $child point order
            continue
        }
        while {[llength $units]} {
            set pick [nearest_group $point $units]
            set unit [lindex $units $pick]
            set units [lreplace $units $pick $pick]
            lappend order {*}$unit
            set point [centre [lindex $unit end]]
        }
    }
}

# Scan inputs whose hold slack lies under the margin that repair keeps, by flop.
proc scan_hold_misses {margin} {
    set misses {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "name == SI"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $margin} {
            dict set misses [sta::sta_to_db_inst [$pin instance]] 1
        }
    }
    return $misses
}

proc chain_wire {start flops end} {
    set wire 0
    set point $start
    foreach flop $flops {
        set here [centre $flop]
        incr wire [distance $point $here]
        set point $here
    }
    expr {$wire + [distance $point $end]}
}

# CLOCK ARRIVALS
# Hold on the scan inputs binds at the fast corner, so each flop is keyed by its late clock arrival there.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock_pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock"] {
    sta::redirect_string_begin
    report_arrival -scene FF -digits 2 $clock_pin
    set text [sta::redirect_string_end]
    if {[regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        set clock_arrival([sta::sta_to_db_inst [$clock_pin instance]]) $late
    }
}
set misses_before [scan_hold_misses $hold_margin]

# CHAINS FROM THE NETLIST
# Each chain is cut into runs at its lockup latches. A run keeps the net at its first scan input and the pin that
# its last flop drives.
proc walk_chain {chain net from_port} {
    global runs clock_arrival
    set flops {}
    while {1} {
        set iterm [next_scan_pin $net]
        set inst [$iterm getInst]
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name eq "SI"} {
            if {![llength $flops]} {
                set head [$iterm getNet]
            }
            if {![info exists clock_arrival($inst)]} {
                error "scan order: [$inst getName] has no clock arrival at FF"
            }
            lappend flops $inst
            set net [[$inst findITerm QN] getNet]
            continue
        }
        lappend runs [list $chain $head $flops $iterm $from_port]
        set flops {}
        set from_port 0
        if {$pin_name eq "A"} break
        set net [[$inst findITerm Q] getNet]
    }
}

set scan_buffers {}
set runs {}
foreach {clock span} $scan_chains {
    lassign $span first_chain last_chain
    for {set chain $first_chain} {$chain <= $last_chain} {incr chain} {
        walk_chain $chain [[$block findBTerm "scan_in\[$chain\]"] getNet] 1
    }
}

# The top's flops after a lane's chain start at the lane's scan output. The stitch reported them with flops of
# both levels.
set chain_report [open $build/reports/scan_chains.rpt]
set columns [split [gets $chain_report]]
while {[gets $chain_report line] >= 0} {
    foreach column $columns value [split $line] {
        set field($column) $value
    }
    if {[info exists field(lane_flops)] && $field(lane_flops) > 0 && $field(top_flops) > 0} {
        set lane [$block findInst u_lane[expr {$field(chain) / 16}]]
        walk_chain $field(chain) [[$lane findITerm "scan_out\[[expr {$field(chain) % 16}]\]"] getNet] 0
    }
}
close $chain_report

# ORDER
# Units are single flops or whole synchronisers, stages in order. Each run follows its clock tree depth first,
# latest branch first, so that neighbours in the chain mostly share a leaf or a branch. Sorting flops by arrival
# alone put neighbours on different leaves, where the early and late derates of the branches that they do not share
# cost more hold than the arrivals gained.
# Where the tree stage holds some sinks to a later floor (late_sink_ends), the unit at a scan input port and the one
# at a scan output buffer keep their places. The tree stage kept them at the common floor as port registers, and late
# sinks moved to the ports lay up to 52 ps from the mean arrival at SS, where sign-off allows 5% of the period.
set order_figures {}
foreach run $runs {
    lassign $run chain head flops tail from_port

    set units {}
    set group ""
    foreach flop $flops {
        if {[regexp {^(.*)stage\\?\[(\d+)\\?\]} [$flop getName] -> prefix stage]} {
            if {$stage > 0 && $prefix eq $group} {
                lset units end [linsert [lindex $units end] end $flop]
                continue
            }
            set group $prefix
        } else {
            set group ""
        }
        lappend units [list $flop]
    }
    set first_units {}
    set last_units {}
    if {[info exists late_sink_ends] && $from_port} {
        set units [lassign $units first_unit]
        set first_units [list $first_unit]
    }
    if {[info exists late_sink_ends] && [string match scan_out_buffer_* [[$tail getInst] getName]] && [llength $units]} {
        set last_units [list [lindex $units end]]
        set units [lrange $units 0 end-1]
    }

    array unset tree
    set roots {}
    foreach unit $units {
        set arrival $clock_arrival([lindex $unit 0])
        set net [[[lindex $unit 0] findITerm CLK] getNet]
        lappend tree(own,$net) $unit
        if {![info exists tree(own_latest,$net)] || $tree(own_latest,$net) < $arrival} {
            set tree(own_latest,$net) $arrival
        }
        set child ""
        while {$net ne "NULL"} {
            if {![info exists tree(latest,$net)] || $tree(latest,$net) < $arrival} {
                set tree(latest,$net) $arrival
            }
            lappend tree(flops,$net) {*}$unit
            if {$child ne "" && (![info exists tree(children,$net)] || $child ni $tree(children,$net))} {
                lappend tree(children,$net) $child
            }
            set child $net
            set net [parent_clock_net $net]
        }
        if {$child ni $roots} {
            lappend roots $child
        }
    }

    set start [centre [lindex $flops 0]]
    set ordered [concat {*}$first_units]
    set point [centre [lindex $flops [expr {max(0, [llength $ordered] - 1)}]]]
    set root_keys {}
    foreach root $roots {
        lappend root_keys [list $tree(latest,$root) $root]
    }
    foreach item [lsort -real -decreasing -index 0 $root_keys] {
        walk_clock_tree tree [lindex $item 1] point ordered
    }
    foreach unit $last_units {
        lappend ordered {*}$unit
        set point [centre [lindex $unit end]]
    }
    if {[llength $ordered] != [llength $flops]} {
        error "scan order: chain $chain ordered [llength $ordered] of [llength $flops] flops"
    }

    # STITCH
    # A lockup latch or scan output buffer moves beside the new last flop, and the latch takes that flop's clock
    # net, as it had the old last flop's.
    set tail_inst [$tail getInst]
    set wire_before [chain_wire $start $flops [centre $tail_inst]]
    set wire_after [chain_wire $start $ordered $point]
    set net $head
    foreach flop $ordered {
        set scan_input [$flop findITerm SI]
        if {[$scan_input getNet] ne $net} {
            $scan_input disconnect
            $scan_input connect $net
        }
        set net [[$flop findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $net
    set last [lindex $ordered end]
    $tail_inst setLocation {*}[$last getLocation]
    $tail_inst setPlacementStatus PLACED
    if {[string match scan_lockup_* [$tail_inst getName]]} {
        set latch_clock [$tail_inst findITerm CLK]
        $latch_clock disconnect
        $latch_clock connect [[$last findITerm CLK] getNet]
    }
    dict lappend order_figures $chain [list $flops [[lindex $ordered 0] getName] [$last getName] $wire_before $wire_after]
}

# BUFFERS LEFT WITHOUT LOADS
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach name [lsort -unique $scan_buffers] {
        set buffer [$block findInst $name]
        if {$buffer eq "NULL"} continue
        set out [[$buffer findITerm Y] getNet]
        if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} continue
        odb::dbInst_destroy $buffer
        if {$out ne "NULL"} {
            odb::dbNet_destroy $out
        }
        incr removed
        set changed 1
    }
}
detailed_placement
estimate_parasitics -placement
set misses_after [scan_hold_misses $hold_margin]

# REPORT
# Hold misses count the scan inputs under the repair's hold margin at the fast corner, before any hold repair.
set report [open $build/reports/scan_order.rpt w]
puts $report "chain flops lockups first last wire_before_um wire_after_um hold_misses_before hold_misses_after"
set total_before 0
set total_after 0
dict for {chain chain_figures} $order_figures {
    set flop_count 0
    set before 0
    set after 0
    set misses {0 0}
    foreach figure $chain_figures {
        lassign $figure flops first_flop last_flop wire_before wire_after
        incr flop_count [llength $flops]
        incr before $wire_before
        incr after $wire_after
        foreach flop $flops {
            lset misses 0 [expr {[lindex $misses 0] + [dict exists $misses_before $flop]}]
            lset misses 1 [expr {[lindex $misses 1] + [dict exists $misses_after $flop]}]
        }
    }
    incr total_before [lindex $misses 0]
    incr total_after [lindex $misses 1]
    puts $report [format "%d %d %d %s %s %.1f %.1f %d %d" $chain $flop_count [expr {[llength $chain_figures] - 1}] \
        [lindex $chain_figures 0 1] $last_flop [expr {double($before) / $dbu}] [expr {double($after) / $dbu}] \
        {*}$misses]
}
close $report
puts [format "scan order: %d runs stitched again, %d buffers without loads removed, hold misses %d -> %d" \
    [llength $runs] $removed $total_before $total_after]
