source [file join [file dirname [info script]] setup.tcl]

read_db $build/place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

# Walks a clock net back to its port and returns the port with the first regional gate on the way. Regional gates
# are the RTL's clock_gate wrappers (cell u_icg). Gates that synthesis inferred sit in the same balanced tree as
# their neighbours, so they do not start a region of their own.
proc clock_root {net} {
    set region root
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list [[lindex [$net getBTerms] 0] getName] $region]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {$region eq "root" && [string match *u_icg [$inst getName]]} {
                set region [$inst getName]
            }
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock net [$net getName] is driven by [$inst getName] ($master)"
        }
    }
}

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc unit_location {unit} {
    box_centre [[lindex $unit 0] getBBox]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# A net never takes the name of an instance, which a Verilog netlist cannot hold.
proc new_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# Disconnects a tie cell's load and removes the cell once nothing else hangs on its output.
proc drop_tie_load {iterm} {
    set net [$iterm getNet]
    $iterm disconnect
    if {$net eq "NULL"} return
    set loads 0
    set ties {}
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
            lappend ties [$other getInst]
        } else {
            incr loads
        }
    }
    if {!$loads && ![llength [$net getBTerms]]} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

# Moves a scan output port off the tie net that the RTL gave it, removes the tie cell once no port is left on it,
# and connects the port to net.
proc move_port {port net} {
    set old_net [$port getNet]
    if {$old_net ne "NULL"} {
        $port disconnect
        set drivers_only [expr {![llength [$old_net getBTerms]]}]
        foreach iterm [$old_net getITerms] {
            if {![$iterm isOutputSignal]} {
                set drivers_only 0
            }
        }
        if {$drivers_only} {
            foreach iterm [$old_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old_net
        }
    }
    $port connect $net
}

# CLOCK GATE TEST ENABLES
# Clock gates from synthesis come with SE tied low. In shift every gate must be open, so SE goes to scan_en.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set se [$inst findITerm SE]
    if {[$se getNet] ne $scan_en} {
        drop_tie_load $se
        $se connect $scan_en
    }
}

# FLOPS BY CLOCK
# Synchroniser stages stay together and in order, so that every stage but the last feeds only the next one and no
# chain ends inside a synchroniser.
set units {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [clock_root [[$inst findITerm CLK] getNet]] clock region
    if {[regexp {^(.*)stage\\?\[(\d+)\\?\](.*)$} [$inst getName] -> prefix stage suffix]} {
        dict set synchronisers $clock "$prefix@$region" $stage $inst
    } else {
        dict lappend units $clock [list [list $inst] $region]
    }
}
if {[info exists synchronisers]} {
    dict for {clock groups} $synchronisers {
        dict for {key stages} $groups {
            set flops {}
            foreach stage [lsort -integer [dict keys $stages]] {
                lappend flops [dict get $stages $stage]
            }
            dict lappend units $clock [list $flops [lindex [split $key @] end]]
        }
    }
}

# CHAINS
file mkdir $build/reports
set core [$block getCoreArea]
set band [expr {10 * $dbu}]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set lockup_count 0

# Region by region, a snake over 10 um bands, bottom to top.
proc snake {units} {
    global core band
    set keyed {}
    foreach unit $units {
        lassign [unit_location [lindex $unit 0]] x y
        set row [expr {($y - [$core yMin]) / $band}]
        lappend keyed [list [lindex $unit 1] $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    lmap item [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {lindex $item 3}
}

# Stitches the units after net and drives the chain's scan output port. Returns the flops, the lockup latches and
# the names of the first and last flop.
proc stitch {chain net units} {
    global block latch_master leaf_master lockup_count scan_en
    set length 0
    set lockups 0
    set previous_region ""
    set previous_flop ""
    set first_flop [lindex $units 0 0 0]
    foreach unit $units {
        lassign $unit flops region

        # A chain that passes from one regional clock gate to another, or to the root, gets a latch that is
        # open while the launching clock is low, so that the two branches may differ by up to half a period.
        if {$previous_region ne "" && $region ne $previous_region} {
            set latch [odb::dbInst_create $block $latch_master scan_lockup_$lockup_count]
            $latch setLocation {*}[$previous_flop getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
            set net [new_net $block scan_lockup_${lockup_count}_q]
            [$latch findITerm Q] connect $net
            incr lockup_count
            incr lockups
        }

        foreach flop $flops {
            [$flop findITerm SE] connect $scan_en
            [$flop findITerm SI] connect $net
            set qn [$flop findITerm QN]
            set net [$qn getNet]
            if {$net eq "NULL"} {
                set net [new_net $block "[$flop getName]_scan"]
                $qn connect $net
            }
            set previous_flop $flop
            incr length
        }
        set previous_region $region
    }

    # The RTL ties each scan output low. The tie cell goes, and a buffer beside the last flop drives the port, so
    # that the functional net of that flop does not carry the wire to the edge.
    set out_buffer [odb::dbInst_create $block $leaf_master scan_out_buffer_$chain]
    $out_buffer setLocation {*}[$previous_flop getLocation]
    $out_buffer setPlacementStatus PLACED
    [$out_buffer findITerm A] connect $net
    set net [new_net $block scan_out_buffer_${chain}_out]
    [$out_buffer findITerm Y] connect $net
    move_port [$block findBTerm "scan_out\[$chain\]"] $net
    list $length $lockups [$first_flop getName] [$previous_flop getName]
}

# LANE CHAIN LENGTHS
# Chain 16c+k of the top passes chain k of lane c, whose clock and flops the lane's own chain report gives.
set lanes {}
foreach inst [$block getInsts] {
    if {[regexp {^u_lane(\d)$} [$inst getName] -> lane]} {
        lappend lanes $lane $inst
    }
}
set lanes [lsort -integer -stride 2 -index 0 $lanes]
set lane_chains {}
if {[llength $lanes]} {
    set lane_report [open $lane_chain_report]
    set columns [split [gets $lane_report]]
    while {[gets $lane_report line] >= 0} {
        foreach column $columns value [split $line] {
            set field($column) $value
        }
        dict set lane_chains $field(chain) [list $field(clock) $field(flops)]
    }
    close $lane_report
}

# LATE SINKS
# The registers that launch into the cells of late_sink_ends. The tree stage holds them to a later floor than the
# rest, but a port register keeps the common floor, so that the ports stay near the mean arrival. No chain starts
# or ends on a late sink, and none goes after a lane. With them there, six SRAM pins held by 2.7 to 6.9 ps in the
# flow's extraction and one missed by 0.4 ps at sign-off (top-scan-1).
set late_registers {}
if {[info exists late_sink_ends]} {
    foreach {pattern aim} $late_sink_ends {
        set ends {}
        foreach end_pin [get_pins -of_objects [get_cells $pattern] -filter "direction == input"] {
            if {![get_property $end_pin is_clock] && [get_property $end_pin name] ni {SE SI}} {
                lappend ends $end_pin
            }
        }
        foreach start [get_fanin -to $ends -startpoints_only -flat] {
            if {![get_property $start is_port]} {
                dict set late_registers [sta::sta_to_db_inst [$start instance]] 1
            }
        }
    }
}

proc is_late {unit} {
    global late_registers
    foreach flop [lindex $unit 0] {
        if {[dict exists $late_registers $flop]} {
            return 1
        }
    }
    return 0
}

# A late unit at either end of a chain trades places with the nearest unit of the same region that is not late.
proc clear_ends {units} {
    set last [expr {[llength $units] - 1}]
    if {$last < 1} {
        return $units
    }
    if {[is_late [lindex $units 0]]} {
        for {set index 1} {$index <= $last} {incr index} {
            set unit [lindex $units $index]
            if {[lindex $unit 1] eq [lindex $units 0 1] && ![is_late $unit]} {
                set units [linsert [lreplace $units $index $index] 0 $unit]
                break
            }
        }
    }
    if {[is_late [lindex $units end]]} {
        for {set index [expr {$last - 1}]} {$index > 0} {incr index -1} {
            set unit [lindex $units $index]
            if {[lindex $unit 1] eq [lindex $units end 1] && ![is_late $unit]} {
                set units [linsert [lreplace $units $index $index] end $unit]
                break
            }
        }
    }
    return $units
}

# Each line: clock, flops of this level, flops in the lane, lockup latches, first and last flop of this level.
set chain_lines {}
foreach {clock span} $scan_chains {
    lassign $span first_chain last_chain
    set chain_count [expr {$last_chain - $first_chain + 1}]
    if {![dict exists $units $clock]} {
        error "no flops found on $clock for chains $first_chain to $last_chain"
    }
    set clock_units [dict get $units $clock]
    set flop_total 0
    foreach unit $clock_units {
        incr flop_total [llength [lindex $unit 0]]
    }

    # AFTER THE LANES
    # The level is the greatest length to which the top's flops can fill the top's own chains and the lanes' chains
    # of this clock alike. Each lane chain is filled up to the level with single top flops after the lane's scan
    # output, and the own chains share the rest, so they hold the level or a few flops more. A lane takes the flops
    # that lengthen the wire from its scan outputs to the scan output ports least, nearest to the lane first, late
    # sinks aside.
    set lane_lengths {}
    dict for {lane_chain value} $lane_chains {
        lassign $value lane_clock length
        if {$lane_clock eq $clock} {
            dict set lane_lengths $lane_chain $length
        }
    }
    if {[info exists scan_lane_clocks] && $clock in $scan_lane_clocks && [dict size $lane_lengths]} {
        set level 0
        while {1} {
            set held [expr {$chain_count * ($level + 1)}]
            foreach length [dict values $lane_lengths] {
                incr held [expr {[dict size $lanes] * max(0, $level + 1 - $length)}]
            }
            if {$held > $flop_total} break
            incr level
        }
        # The lanes choose east to west, since the east lane has no top flop on its way to the ports.
        set taken {}
        foreach {lane inst} [lsort -integer -decreasing -stride 2 -index 0 $lanes] {
            set pins {}
            set ports {}
            set quota 0
            dict for {lane_chain length} $lane_lengths {
                lappend pins [box_centre [[$inst findITerm "scan_out\[$lane_chain\]"] getBBox]]
                set port [$block findBTerm "scan_out\[[expr {16 * $lane + $lane_chain}]\]"]
                lappend ports [box_centre [[lindex [$port getBPins] 0] getBBox]]
                incr quota [expr {max(0, $level - $length)}]
            }
            set pin [list [expr {[tcl::mathop::+ {*}[lmap point $pins {lindex $point 0}]] / [llength $pins]}] \
                [expr {[tcl::mathop::+ {*}[lmap point $pins {lindex $point 1}]] / [llength $pins]}]]
            set port [list [expr {[tcl::mathop::+ {*}[lmap point $ports {lindex $point 0}]] / [llength $ports]}] \
                [expr {[tcl::mathop::+ {*}[lmap point $ports {lindex $point 1}]] / [llength $ports]}]]
            set direct [distance $pin $port]
            set candidates {}
            set index 0
            foreach unit $clock_units {
                if {[llength [lindex $unit 0]] == 1 && ![dict exists $taken $index] && ![is_late $unit]} {
                    set here [unit_location [lindex $unit 0]]
                    set reach [distance $pin $here]
                    lappend candidates [list [expr {$reach + [distance $here $port] - $direct}] $reach $index]
                }
                incr index
            }
            if {[llength $candidates] < $quota} {
                error "lane $lane takes $quota top flops on $clock, and only [llength $candidates] are left"
            }
            set chosen {}
            foreach candidate [lrange [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] 0 [expr {$quota - 1}]] {
                dict set taken [lindex $candidate 2] 1
                lappend chosen [lindex $clock_units [lindex $candidate 2]]
            }

            # The first top flop takes the lane's scan output without a latch. The launching flop's clock is inside
            # the lane, and a latch on the lane's clock at the top would load its trunk branch.
            set chosen [snake $chosen]
            set added 0
            dict for {lane_chain length} $lane_lengths {
                set size [expr {max(0, $level - $length)}]
                if {$size == 0} continue
                set point [box_centre [[$inst findITerm "scan_out\[$lane_chain\]"] getBBox]]
                set port [box_centre [[lindex [[$block findBTerm "scan_out\[[expr {16 * $lane + $lane_chain}]\]"] getBPins] 0] getBBox]]
                incr added [expr {-[distance $point $port]}]
                foreach unit [lrange $chosen 0 [expr {$size - 1}]] {
                    set here [unit_location [lindex $unit 0]]
                    incr added [distance $point $here]
                    set point $here
                }
                incr added [distance $point $port]
                set lane_pin [$inst findITerm "scan_out\[$lane_chain\]"]
                set net [$lane_pin getNet]
                if {$net eq "NULL"} {
                    set net [new_net $block "[$inst getName]_scan_out_${lane_chain}_out"]
                    $lane_pin connect $net
                }
                set chain [expr {16 * $lane + $lane_chain}]
                lassign [stitch $chain $net [lrange $chosen 0 [expr {$size - 1}]]] own lockups first last
                set chosen [lrange $chosen $size end]
                dict set chain_lines $chain [list $clock $own $length $lockups $first $last]
            }
            puts [format "scan: lane %d takes %d top flops on %s, its scan outputs' wires %.0f um longer" \
                $lane $quota $clock [expr {double($added) / $dbu}]]
        }
        set left {}
        set index 0
        foreach unit $clock_units {
            if {![dict exists $taken $index]} {
                lappend left $unit
            }
            incr index
        }
        set clock_units $left
        set flop_total [expr {$flop_total - [dict size $taken]}]
        puts "scan: $clock level $level, [dict size $taken] top flops after the lanes' chains"
    }

    # OWN CHAINS
    # The snake is cut into pieces of equal length.
    set per_chain [expr {double($flop_total) / $chain_count}]
    if {$per_chain > $scan_max_length} {
        error "$clock has $flop_total flops for $chain_count chains, over $scan_max_length a chain"
    }
    set assigned {}
    set done 0
    foreach unit [snake $clock_units] {
        set size [llength [lindex $unit 0]]
        set slot [expr {min($chain_count - 1, int(($done + $size / 2.0) / $per_chain))}]
        dict lappend assigned [expr {$first_chain + $slot}] $unit
        incr done $size
    }
    dict for {chain chain_units} $assigned {
        set scan_in_port [$block findBTerm "scan_in\[$chain\]"]
        set net [$scan_in_port getNet]
        if {$net eq "NULL"} {
            set net [new_net $block "scan_in\[$chain\]"]
            $scan_in_port connect $net
        }
        lassign [stitch $chain $net [clear_ends $chain_units]] own lockups first last
        dict set chain_lines $chain [list $clock $own 0 $lockups $first $last]
    }
}

# LANE CHAINS
# The RTL ties every top scan output low, so each port of a lane chain that takes no top flop is moved onto the
# lane's own scan output.
dict for {lane inst} $lanes {
    dict for {lane_chain value} $lane_chains {
        set chain [expr {16 * $lane + $lane_chain}]
        if {[dict exists $chain_lines $chain]} continue
        set lane_pin [$inst findITerm "scan_out\[$lane_chain\]"]
        set net [$lane_pin getNet]
        if {$net eq "NULL"} {
            set net [new_net $block "[$inst getName]_scan_out_${lane_chain}_out"]
            $lane_pin connect $net
        }
        move_port [$block findBTerm "scan_out\[$chain\]"] $net
        lassign $value lane_clock length
        dict set chain_lines $chain [list $lane_clock 0 $length 0 - -]
    }
}

# CHAIN REPORT
# At the top each chain is counted from its scan input port to its scan output port, the lane's flops included.
set chain_report [open $build/reports/scan_chains.rpt w]
if {[llength $lanes]} {
    puts $chain_report "chain clock top_flops lane_flops flops lockups first last"
} else {
    puts $chain_report "chain clock flops lockups first last"
}
foreach chain [lsort -integer [dict keys $chain_lines]] {
    lassign [dict get $chain_lines $chain] clock own lane_flops lockups first last
    if {[llength $lanes]} {
        puts $chain_report "$chain $clock $own $lane_flops [expr {$own + $lane_flops}] $lockups $first $last"
    } else {
        puts $chain_report "$chain $clock $own $lockups $first $last"
    }
}
close $chain_report

# SCAN ENABLE TREE
# Each 10 um tile gets a BUFx4 for its scan enable pins, each column of tiles a BUFx12f, and a root BUFx12f by the
# port drives the columns.
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set tile [expr {10 * $dbu}]
set tiles {}
foreach iterm [$scan_en getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set column [expr {([$box xMin] - [$core xMin]) / $tile}]
    set row [expr {([$box yMin] - [$core yMin]) / $tile}]
    dict lappend tiles $column $row $iterm
}
set root [odb::dbInst_create $block $trunk_master scan_en_root]
set root_net [new_net $block scan_en_root_out]
set port_box [lindex [[$block findBTerm scan_en] getBPins] 0]
set port_box [$port_box getBBox]
$root setLocation [expr {min(max([$port_box xMin], [$core xMin]), [$core xMax] - [$trunk_master getWidth])}] \
    [expr {min(max([$port_box yMin], [$core yMin]), [$core yMax] - [$trunk_master getHeight])}]
$root setPlacementStatus PLACED
[$root findITerm A] connect $scan_en
[$root findITerm Y] connect $root_net
dict for {column rows} $tiles {
    set column_name scan_en_column_$column
    set column_net [new_net $block ${column_name}_out]
    set column_buffer [odb::dbInst_create $block $trunk_master $column_name]
    set x [expr {[$core xMin] + $column * $tile + $tile / 2}]
    $column_buffer setLocation $x [expr {([$core yMin] + [$core yMax]) / 2}]
    $column_buffer setPlacementStatus PLACED
    [$column_buffer findITerm A] connect $root_net
    [$column_buffer findITerm Y] connect $column_net
    set by_row {}
    foreach {row iterm} $rows {
        dict lappend by_row $row $iterm
    }
    dict for {row iterms} $by_row {
        set leaf_name scan_en_tile_${column}_$row
        set leaf_net [new_net $block ${leaf_name}_out]
        set leaf [odb::dbInst_create $block $leaf_master $leaf_name]
        $leaf setLocation $x [expr {[$core yMin] + $row * $tile + $tile / 2}]
        $leaf setPlacementStatus PLACED
        [$leaf findITerm A] connect $column_net
        [$leaf findITerm Y] connect $leaf_net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $leaf_net
        }
    }
}

global_connect

write_db $build/scan_stitch.odb
write_def $build/scan_stitch.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $build/scan_stitch.v

# The chains are in, so every endpoint must now be timed.
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] checks.tcl]
