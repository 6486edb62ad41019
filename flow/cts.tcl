set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

read_db $build/detail_place.odb
source [file join [file dirname [info script]] timing.tcl]

# ESTIMATES
# From the tree on, wires are estimated from the extraction rules where the tool can do that. On the layer values
# alone the top's tree came out 11 ps late at FF at global route against extraction, which hid hold misses into
# the lanes.
if {$::env(FLOW_ESTIMATE_RULES) ne ""} {
    {*}$::env(FLOW_ESTIMATE_RULES) $platform/rcx_patterns.rules
}

# TRUNK
# The top builds its own trunk to the lanes and hands the tree builder only the nets below it.
set tree_options {}
if {$level eq "cal_top"} {
    source [file join [file dirname [info script]] trunk.tcl]
    set tree_options [list -clk_nets $tree_nets]
}

# CLOCK TREES
# Options that only this place-and-route tool has come from its make include.
lappend tree_options {*}$::env(FLOW_TREE_OPTIONS)
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew {*}$tree_options
set_propagated_clock [all_clocks]

# SRAM CLOCKS
# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the net above the nearest leaf buffer of
# the capture tree, never from one behind a clock gate, so that the pin lands about as early as the capture flops
# and the registers that launch into it can be held late (EARLY AND LATE SINKS). Fed from the leaf net, the pins
# came one buffer after the capture flops, and the SRAMs' 50 ps of hold took about 1,100 hold buffers on their
# data pins (top-groute-4). Hung on a leaf net directly, the SRAM's pin and its wire slowed that leaf's flops to
# 140 ps of slew.
if {[info exists ram_clock_pins]} {
    set leaves {}
    foreach net [nets_below $capture_net] {
        foreach iterm [$net getITerms] {
            set buffer [$iterm getInst]
            if {[$iterm isOutputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} continue
            set leaf 1
            foreach load [[[$buffer findITerm Y] getNet] getITerms] {
                if {![$load isOutputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
                    set leaf 0
                }
            }
            if {$leaf} {
                lappend leaves [[$buffer findITerm A] getNet] [$buffer getBBox]
            }
        }
    }
    set ram_buffer_master [[ord::get_db] findMaster $ram_clock_buffer]
    foreach ram_pin $ram_clock_pins {
        set pin_box [$ram_pin getBBox]
        set nearest ""
        foreach {net box} $leaves {
            set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $net
                set best $distance
            }
        }
        set name [[$ram_pin getInst] getName]_clock
        set buffer [odb::dbInst_create [ord::get_db_block] $ram_buffer_master [string map {\\ "" [ _ ] _ . _} $name]]
        set ram_box [[$ram_pin getInst] getBBox]
        set clearance [expr {round(2.5 * [[ord::get_db_block] getDbUnitsPerMicron])}]
        if {[$pin_box xMin] - [$ram_box xMin] < [$ram_box xMax] - [$pin_box xMax]} {
            set buffer_x [expr {[$ram_box xMin] - $clearance - [$ram_buffer_master getWidth]}]
        } else {
            set buffer_x [expr {[$ram_box xMax] + $clearance}]
        }
        $buffer setLocation $buffer_x [$pin_box yMin]
        $buffer setPlacementStatus PLACED
        set ram_net [odb::dbNet_create [ord::get_db_block] [$buffer getName]_out]
        $ram_net setSigType CLOCK
        [$buffer findITerm A] connect $nearest
        [$buffer findITerm Y] connect $ram_net
        $ram_pin connect $ram_net
    }
    detailed_placement
}

# GATED NETS
# A synthesized gate that the tree builder neither copied nor buffered drives its flops alone. Its sinks are
# grouped by place, and each group beyond the gate's reach gets a buffer of its own at its centre. One buffer at
# the centre of all the sinks had been legalised to the north edge, between ten capture flops that placement had
# pushed there and six at the bottom of the band, and gave the far ones 120 ps of slew.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span [expr {round($gated_cluster_span * $dbu)}]
set reach [expr {round($gated_reach * $dbu)}]
set gated_drivers {}
set gated_count 0
set widened 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [$gate isDoNotTouch]} continue
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks {}
    set behind_tree 0
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend sinks $iterm
        if {[regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set behind_tree 1
        }
    }
    if {[llength $sinks] == 0 || $behind_tree} continue
    lappend gated_drivers $gate
    incr gated_count

    # Clusters grow while their box stays within the span, half perimeter.
    set clusters {}
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        set home -1
        for {set index 0} {$index < [llength $clusters]} {incr index} {
            lassign [lindex $clusters $index] x0 y0 x1 y1
            if {max($x1, $x) - min($x0, $x) + max($y1, $y) - min($y0, $y) <= $span} {
                set home $index
                break
            }
        }
        if {$home < 0} {
            lappend clusters [list $x $y $x $y [list $sink]]
        } else {
            lassign [lindex $clusters $home] x0 y0 x1 y1 members
            lset clusters $home [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] \
                [expr {max($y1, $y)}] [linsert $members end $sink]]
        }
    }

    lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
    foreach cluster $clusters {
        lassign $cluster x0 y0 x1 y1 members
        set far [expr {max(abs($gate_x - $x0), abs($gate_x - $x1)) + max(abs($gate_y - $y0), abs($gate_y - $y1))}]
        if {$far <= $reach} continue
        set sum_x 0
        set sum_y 0
        foreach sink $members {
            lassign [$sink getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gated_buffer] gated_buffer_$widened]
        set master [$buffer getMaster]
        $buffer setLocation [expr {$sum_x / [llength $members] - [$master getWidth] / 2}] \
            [expr {$sum_y / [llength $members] - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        set buffered [odb::dbNet_create $block gated_buffer_${widened}_out]
        $buffered setSigType CLOCK
        foreach sink $members {
            $sink disconnect
            $sink connect $buffered
        }
        [$buffer findITerm A] connect $gated
        [$buffer findITerm Y] connect $buffered
        set wanted($buffer) [$buffer getLocation]
        lappend gated_drivers $buffer
        incr widened
    }
}
detailed_placement
set moved 0.0
foreach {buffer location} [array get wanted] {
    lassign $location x y
    lassign [$buffer getLocation] placed_x placed_y
    set moved [expr {max($moved, double(abs($placed_x - $x) + abs($placed_y - $y)) / $dbu)}]
}
puts [format "gated nets: %d gates alone on their flops, %d cluster buffers, moved at most %.1f um" \
    $gated_count $widened $moved]

# GATE AND BUFFER SIZES
# A gate or cluster buffer takes the next size up while the clock slew at one of its sinks is above the aim at SS,
# which lies under the 60 ps limit at TT.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set resized 0
for {set round 0} {$round <= [llength $gated_gate_sizes]} {incr round} {
    set changed 0
    set gated_worst 0.0
    foreach driver $gated_drivers {
        set master [[$driver getMaster] getName]
        regexp {^(ICG|BUF)(x[0-9a-zA-Z]+?)(_ASAP7_.*)$} $master -> kind size suffix
        set output [expr {$kind eq "ICG" ? "GCLK" : "Y"}]
        set worst 0.0
        foreach sink_pin [get_pins -of_objects [get_nets [[[$driver findITerm $output] getNet] getName]] -filter "direction == input"] {
            if {[get_property $sink_pin is_register_clock]} {
                set worst [expr {max($worst, [get_property $sink_pin slew_max])}]
            }
        }
        set gated_worst [expr {max($gated_worst, $worst)}]
        if {$worst <= $gated_slew_aim} continue
        set ladder [expr {$kind eq "ICG" ? $gated_gate_sizes : $gated_buffer_sizes}]
        set next [lindex $ladder [expr {[lsearch -exact $ladder $kind$size] + 1}]]
        if {$next eq "" || [lsearch -exact $ladder $kind$size] < 0} continue
        replace_cell [$driver getName] $next$suffix
        puts [format "gated nets: %s %s -> %s, %.1f ps at SS" [$driver getName] $master $next$suffix $worst]
        incr changed
    }
    if {$changed == 0} break
    incr resized $changed
    detailed_placement
    estimate_parasitics -placement
}
puts [format "gated nets: %d resized, worst register clock pin %.1f ps at SS" $resized $gated_worst]
file mkdir $build/reports
report_clock_skew -digits 1 > $build/reports/cts_skew.rpt
report_clock_latency -digits 1 >> $build/reports/cts_skew.rpt

# LANE INSERTION
# The latest lane flop lies behind the lane's clock pin by the max_clock_tree_path of the lane's SS view, read at
# the slew that the pin sees.
proc view_insertion {view pin slew {arc_type max_clock_tree_path}} {
    set text [read [set channel [open $view]]]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    set arc [string first $arc_type $text $start]
    if {$start < 0 || $arc < 0} {
        error "no $arc_type on $pin in $view"
    }
    if {![regexp -start $arc {cell_rise\((\w+)\)\s*\x7b\s*values\("([^"]+)"\)} $text -> template values]} {
        error "no table of $arc_type on $pin in $view"
    }
    if {![regexp "lu_table_template\\($template\\)\\s*\\x7b\[^\\x7d\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index]} {
        error "no template $template in $view"
    }
    set slews [split $index ,]
    set delays [split $values ,]
    for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
    set s0 [lindex $slews [expr {$i - 1}]]
    set s1 [lindex $slews $i]
    set d0 [lindex $delays [expr {$i - 1}]]
    set d1 [lindex $delays $i]
    return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
}

if {[info exists skew_block]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set block_view [lsearch -inline -glob [string map {@CORNER@ SS} $::env(FLOW_MACRO_LIBS)] *${skew_block}_SS.lib]
    set lane_insertion 0.0
    set lane_insertion_min 1e9
    foreach lane_clock [get_pins -of_objects [get_cells -filter "ref_name == $skew_block"] -filter "name == clk_smp"] {
        set slew [get_property $lane_clock slew_max]
        set lane_insertion [expr {max($lane_insertion, [view_insertion $block_view clk_smp $slew])}]
        set lane_insertion_min [expr {min($lane_insertion_min, [view_insertion $block_view clk_smp $slew min_clock_tree_path])}]
    }
    puts [format "lane insertion: %.1f to %.1f ps at SS from %s" $lane_insertion_min $lane_insertion $block_view]
}

# EARLY AND LATE SINKS
# The top's regions spread over 70 to 90 ps behind their synthesized gates, and their earliest flops sat up to
# 100 ps before the latest lane flop, estimated as the lane pin's arrival plus the lane's own insertion. Every
# clk_smp register of the top that arrives more than the skew aim before it gets a buffer before the early pins
# of its leaf net, one round at a time while any pin is early. The gates' enable flops are left out, since they
# must see the early root clock.
# The registers that launch into the history SRAMs and into the trim registers are held to a later floor, just under
# the latest lane flop. The SRAMs want 50 ps of hold at every pin, and the trim registers sit early on their own
# branch, so a late launch there takes the place of two or three hold buffers on every bit (top-groute-4). Port
# registers keep the common floor, since their spread is bounded.
if {[info exists lane_insertion]} {
    set late_sinks {}
    if {[info exists late_sink_ends]} {
        foreach {pattern aim} $late_sink_ends {
            set ends {}
            foreach end_pin [get_pins -of_objects [get_cells $pattern] -filter "direction == input"] {
                if {![get_property $end_pin is_clock] && [get_property $end_pin name] ni {SE SI}} {
                    lappend ends $end_pin
                }
            }
            dict lappend late_ends $aim {*}$ends
        }
        set port_registers {}
        foreach port_path_pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
                [get_fanin -to [all_outputs] -startpoints_only -flat]] {
            if {![get_property $port_path_pin is_port]} {
                dict set port_registers [get_full_name [$port_path_pin instance]] 1
            }
        }
        dict for {aim ends} $late_ends {
            foreach start [get_fanin -to $ends -startpoints_only -flat] {
                if {[get_property $start is_port]} continue
                set register [get_full_name [$start instance]]
                if {[dict exists $port_registers $register]} continue
                foreach clock_pin [get_pins -of_objects [$start instance] -filter "is_register_clock"] {
                    set name [get_full_name $clock_pin]
                    if {![dict exists $late_sinks $name] || [dict get $late_sinks $name] > $aim} {
                        dict set late_sinks $name $aim
                    }
                }
            }
        }
        puts "late sinks: [dict size $late_sinks] register clock pins"
    }
    set early_master [[ord::get_db] findMaster $delay_buffer]
    set inserted 0
    for {set round 0} {$round < $early_rounds} {incr round} {
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        set lane_pin 0.0
        foreach lane_clock [get_pins u_lane*/clk_smp] {
            set lane_pin [expr {max($lane_pin, [get_property $lane_clock arrival_max_rise])}]
        }
        set latest [expr {$lane_pin + $lane_insertion * $view_late_derate}]
        set floor [expr {$latest - $block_skew_aim}]
        array unset early
        set sinks [get_pins -of_objects [all_registers -clock clk_smp -edge_triggered] -filter "is_register_clock"]
        foreach sink $sinks {
            set name [get_full_name $sink]
            if {[string match u_lane* $name] || [string match u_clk.* $name]} continue
            set arrival [get_property $sink arrival_max_rise]
            set sink_floor [expr {[dict exists $late_sinks $name] ? $latest - [dict get $late_sinks $name] : $floor}]
            if {$arrival eq "" || $arrival < -1e6 || $arrival >= $sink_floor} continue
            lappend early([get_full_name [get_nets -of_objects $sink]]) $name
        }
        if {[array size early] == 0} break
        # Each buffer goes beside the net's driver. Left to the tool, one landed 110 um away in a channel.
        foreach net [array names early] {
            set driver_pin [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0]
            set driver_box [[sta::sta_to_db_inst [$driver_pin instance]] getBBox]
            set location [list [expr {double([$driver_box xMin]) / $dbu}] [expr {double([$driver_box yMin]) / $dbu}]]
            insert_buffer -buffer_cell [$early_master getName] -load_pins $early($net) -location $location \
                -buffer_name early_sink_$inserted -net_name early_sink_${inserted}_net
            incr inserted
        }
        puts [format "early sinks: round %d, floor %.1f ps, latest lane flop %.1f ps, %d leaf nets delayed" \
            $round $floor $latest [array size early]]
        detailed_placement
    }
    puts "early sinks: $inserted delay buffers"

    # Block skew as the tree stands, over the top's clk_smp registers and SRAM clock pins and the lanes' flops by
    # their view. The gates' enable flops are left out, as above.
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set top_arrivals {}
    foreach sink [get_pins -of_objects [all_registers -clock clk_smp -edge_triggered] -filter "is_register_clock"] {
        set name [get_full_name $sink]
        if {[string match u_lane* $name] || [string match u_clk.* $name]} continue
        lappend top_arrivals [get_property $sink arrival_max_rise]
    }
    foreach ram_pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"] {
        lappend top_arrivals [get_property $ram_pin arrival_max_rise]
    }
    set lane_low 1e9
    set lane_high 0.0
    foreach lane_clock [get_pins u_lane*/clk_smp] {
        set arrival [get_property $lane_clock arrival_max_rise]
        set lane_low [expr {min($lane_low, $arrival + $lane_insertion_min * $view_late_derate)}]
        set lane_high [expr {max($lane_high, $arrival + $lane_insertion * $view_late_derate)}]
    }
    set top_low [tcl::mathfunc::min {*}$top_arrivals]
    set top_high [tcl::mathfunc::max {*}$top_arrivals]
    puts [format "block skew estimate: top %.1f to %.1f ps, lanes %.1f to %.1f ps, skew %.1f ps at SS" $top_low $top_high \
        $lane_low $lane_high [expr {max($top_high, $lane_high) - min($top_low, $lane_low)}]]
}

# SCAN ORDER
if {[info exists scan_order_by_clock] && $scan_order_by_clock} {
    source [file join [file dirname [info script]] scan_order.tcl]
}

# PORT BUDGETS FROM THE TREE
# The port delays count from the mean clock arrival at the registers, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_both_modes
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area > $build/reports/cts_timing.rpt
report_worst_slack -max -digits 1 >> $build/reports/cts_timing.rpt
report_worst_slack -min -digits 1 >> $build/reports/cts_timing.rpt
report_tns -digits 1 >> $build/reports/cts_timing.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $build/reports/cts_timing.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 >> $build/reports/cts_timing.rpt

write_db $build/cts.odb
write_def $build/cts.def
