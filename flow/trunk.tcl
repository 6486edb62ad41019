set db [ord::get_db]
set trunk_cells {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width 0.054
set row_height 0.27

proc find_inst {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "trunk: [llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

# Puts an instance with its centre at x, y in microns, on the site grid and a row.
proc place_at {inst x y} {
    global dbu core site_width row_height
    set master [$inst getMaster]
    set left [expr {$x - double([$master getWidth]) / $dbu / 2}]
    set column [expr {round(($left - double([$core xMin]) / $dbu) / $site_width)}]
    set row [expr {round(($y - double([$core yMin]) / $dbu) / $row_height)}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation [expr {[$core xMin] + round($column * $site_width * $dbu)}] \
        [expr {[$core yMin] + round($row * $row_height * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::trunk_cells $inst
}

# Net names end in _out, because a Verilog netlist cannot give a net and an instance one name.
proc new_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    $net setSigType CLOCK
    return $net
}

proc new_buffer {name master x y input output} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    place_at $inst $x $y
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

proc iterm_x {iterm} {
    set box [$iterm getBBox]
    expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}
}

# Moves every load of net, except the kept pins, onto a chain of delay cells and returns the net at its end.
proc delay_chain {name net count master x y step keep} {
    if {$count == 0} {
        return $net
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && $iterm ni $keep} {
            lappend loads $iterm
        }
    }
    set input $net
    for {set stage 0} {$stage < $count} {incr stage} {
        set output [new_net ${name}_${stage}_out]
        set cell [new_buffer ${name}_$stage $master [expr {$x + $stage * $step}] $y $input $output]
        $cell setDoNotTouch 1
        set input $output
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    return $input
}

# The clock nets from net down through buffers, which are the tree's own levels. Clock gates end the walk.
proc nets_below {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set out [$inst findITerm Y]
            if {[$out getNet] ne "NULL"} {
                lappend nets {*}[nets_below [$out getNet]]
            }
        }
    }
    return $nets
}

# CLOCK CELLS
set root [find_inst {^u_clk\.u_root\.u_buf$}]
set capture_gate [find_inst {^u_clk\.u_cap_gate\.u_icg$}]
set trim_gate [find_inst {^u_clk\.u_trim_gate\.u_icg$}]
set capture_flop [find_inst {^u_clk\.capture_enable}]
set trim_flop [find_inst {^u_clk\.trim_enable}]
for {set lane 0} {$lane < 4} {incr lane} {
    set lane_gate($lane) [find_inst "^u_clk\\.u_lane_gate\\\\?\\\[$lane\\\\?\\\]\\.u_icg\$"]
    set lane_flop($lane) [find_inst "^u_clk\\.lane_enable\\\\?\\\[$lane\\\\?\\\]"]
    set lane_inst($lane) [find_inst "^u_lane$lane\$"]
}

# TRUNK GEOMETRY
# Each branch runs from its gate at the centre to the midpoint of its pair of lanes (the H bar), then along the
# channel under the lanes to its own lane's clock pin. The inner lanes turn back at the midpoint, so all four
# branches have the same three wire lengths: gate to bar, bar to tap, tap to pin.
for {set lane 0} {$lane < 4} {incr lane} {
    set pin($lane) [iterm_x [$lane_inst($lane) findITerm clk_smp]]
}
set lane_bottom [expr {double([[$lane_inst(0) getBBox] yMin]) / $dbu}]
set band_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![string match u_lane* [$inst getName]]} {
        set band_top [expr {max($band_top, double([[$inst getBBox] yMax]) / $dbu)}]
    }
}
set channel_y [expr {($band_top + $lane_bottom) / 2}]
set centre [expr {($pin(1) + $pin(2)) / 2}]
set bar(left) [expr {($pin(0) + $pin(1)) / 2}]
set bar(right) [expr {($pin(2) + $pin(3)) / 2}]
set gate_y [expr {double([$core yMin]) / $dbu + $trunk_gate_height}]
set reach [expr {$centre - $bar(left) - $trunk_pair_offset - $trunk_centre_gap}]

for {set lane 0} {$lane < 4} {incr lane} {
    set side [expr {$lane < 2 ? 1 : -1}]
    set sign [expr {$lane % 2 ? 1 : -1}]
    set bar_x [expr {$bar([expr {$lane < 2 ? "left" : "right"}]) + $sign * $trunk_pair_offset}]
    set drive_x [expr {$bar_x + $side * $reach}]
    set branch_x($lane,bar) $bar_x
    set branch_x($lane,drive) $drive_x
}

# ROOT, GATES AND ENABLE FLOPS
# Each enable flop stands right under its gate, so that the enable net stays short.
place_at $root $centre [expr {$gate_y - 2 * $row_height}]
place_at $trim_gate $centre $gate_y
place_at $trim_flop $centre [expr {$gate_y + 2 * $row_height}]
place_at $capture_gate $centre [expr {$gate_y - 4 * $row_height}]
place_at $capture_flop $centre [expr {$gate_y - 6 * $row_height}]
for {set lane 0} {$lane < 4} {incr lane} {
    place_at $lane_gate($lane) $branch_x($lane,drive) [expr {$gate_y - 2 * $row_height}]
    place_at $lane_flop($lane) $branch_x($lane,drive) [expr {$gate_y - 4 * $row_height}]
}

# LANE BRANCHES
# Three equal buffers a branch. The nets get a rule of double spacing and are kept out of repair. The router
# keeps no wider wire on M4 to M7 in this kit, where a cut must be as wide as the metal, and had written a
# double-width trunk at the least width, so that the estimates had it 10 ps early at the lane pins.
create_ndr -name trunk_rule -spacing {M4:M7 *2}
set trunk_nets {}
for {set lane 0} {$lane < 4} {incr lane} {
    set gate_net [[$lane_gate($lane) findITerm GCLK] getNet]
    set lane_pin [$lane_inst($lane) findITerm clk_smp]
    if {[llength [$gate_net getITerms]] != 2 || [$lane_pin getNet] ne $gate_net} {
        error "trunk: the gate of lane $lane must drive only the lane's clock pin"
    }
    $lane_pin disconnect
    set drive_net [new_net trunk_lane${lane}_drive_out]
    set bar_net [new_net trunk_lane${lane}_bar_out]
    set tap_net [new_net trunk_lane${lane}_tap_out]
    set branch [list $lane_gate($lane)]
    lappend branch [new_buffer trunk_lane${lane}_drive $trunk_buffer $branch_x($lane,drive) $gate_y $gate_net $drive_net]
    lappend branch [new_buffer trunk_lane${lane}_bar $trunk_buffer $branch_x($lane,bar) $channel_y $drive_net $bar_net]
    lappend branch [new_buffer trunk_lane${lane}_tap $trunk_buffer $pin($lane) $channel_y $bar_net $tap_net]
    $lane_pin connect $tap_net
    foreach net [list $gate_net $drive_net $bar_net $tap_net] {
        assign_ndr -ndr trunk_rule -net [$net getName]
        $net setDoNotTouch 1
        lappend trunk_nets $net
    }
    foreach inst $branch {
        $inst setDoNotTouch 1
    }
}

# The router's own layer and length rules for the branches come from the tool's hook, where there is one.
if {$::env(FLOW_TRUNK_HOOK) ne ""} {
    source $::env(FLOW_TRUNK_HOOK)
}

# REGION DELAYS
# The top's own flops, the capture region and the trim registers sit near the root, so each region's tree starts
# behind a chain of delay cells that brings it into the lanes' arrival window. Only the gates stay on the root
# net. The enable flops are leaves of the top's tree like every other top flop, so that an enable launched late
# still has most of a period to reach its gate before the gate's early rising edge.
set root_net [[$root findITerm Y] getNet]
set keep [list [$capture_gate findITerm CLK] [$trim_gate findITerm CLK]]
for {set lane 0} {$lane < 4} {incr lane} {
    lappend keep [$lane_gate($lane) findITerm CLK]
}
set chain_y [expr {$gate_y + 4 * $row_height}]
set step [expr {-double([[$db findMaster $delay_buffer] getWidth]) / $dbu - 0.2}]
set top_net [delay_chain delay_top $root_net $region_delay(top) $delay_buffer [expr {$centre - 1.0}] $chain_y $step $keep]

# SRAM clock pins leave the capture net until the tree is built, so that they are not put on a macro tree of their
# own, which clocked them far from the capture flops.
set capture_net [[$capture_gate findITerm GCLK] getNet]
set ram_clock_pins {}
foreach iterm [$capture_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend ram_clock_pins $iterm
        $iterm disconnect
    }
}
set capture_net [delay_chain delay_capture $capture_net $region_delay(capture) $delay_buffer \
    [expr {$centre + 1.0}] [expr {$chain_y + $row_height}] [expr {-$step}] {}]

# The forwarded trim clock leaves from the gate itself, and the trim registers follow behind the chain.
set trim_net [[$trim_gate findITerm GCLK] getNet]
set trim_net [delay_chain delay_trim $trim_net $region_delay(trim) $delay_buffer \
    [expr {$centre + 1.0}] [expr {$chain_y + 2 * $row_height}] [expr {-$step}] {}]

# TREE NETS
# Only the region roots are handed over, and the tree builder balances the flops behind the synthesized clock
# gates against the rest. A gated net listed on its own gets a tree that is not balanced (35 to 80 ps late here).
set tree_nets {}
foreach net [list $top_net $capture_net $trim_net [[$block findBTerm clk_ring] getNet]] {
    lappend tree_nets [$net getName]
}

# The trunk cells are legalised once and then held where they stand.
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}
puts [format "trunk: pins %.2f %.2f %.2f %.2f, bars %.2f %.2f, channel at %.2f, gates at %.2f, %d tree nets" \
    $pin(0) $pin(1) $pin(2) $pin(3) $bar(left) $bar(right) $channel_y $gate_y [llength $tree_nets]]
