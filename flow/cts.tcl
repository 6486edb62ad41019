set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

read_db $build/detail_place.odb
source [file join [file dirname [info script]] timing.tcl]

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
# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the net that drives the nearest leaf
# buffer of the capture tree, never from one behind a clock gate. The SRAM's own buffer then stands in for the
# leaf buffer, and the pin lands with the capture flops. Hung on a leaf net directly, the SRAM's pin and its
# wire slowed that leaf's flops to 140 ps of slew.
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
                lappend leaves $net [$buffer getBBox]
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

# WIDE GATED NETS
# A synthesized gate that the tree builder neither copied nor buffered drives its flops alone. Where they spread
# over more than the span below, a buffer at their centre takes them over, for the slew at the far pins (ten
# pins of the top were over the 60 ps limit at TT). A clock net repair by wire length instead buffered the
# trees' own nets too and made the capture region 250 ps late.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_buffer_master [[ord::get_db] findMaster $clock_root_buffer]
set widened 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [$gate isDoNotTouch]} continue
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks [lsearch -all -inline -not [lmap iterm [$gated getITerms] {expr {[$iterm isOutputSignal] ? "" : $iterm}}] ""]
    if {[llength $sinks] < 2} continue
    set xs [lmap sink $sinks {lindex [[$sink getInst] getLocation] 0}]
    set ys [lmap sink $sinks {lindex [[$sink getInst] getLocation] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $gated_net_span * $dbu} continue
    set buffer [odb::dbInst_create $block $gate_buffer_master gated_buffer_$widened]
    $buffer setLocation [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block gated_buffer_${widened}_out]
    $buffered setSigType CLOCK
    foreach sink $sinks {
        $sink disconnect
        $sink connect $buffered
    }
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $buffered
    incr widened
}
puts "wide gated nets buffered: $widened"
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file mkdir $build/reports
report_clock_skew -digits 1 > $build/reports/cts_skew.rpt
report_clock_latency -digits 1 >> $build/reports/cts_skew.rpt

# PORT BUDGETS FROM THE TREE
# The port delays count from the mean clock arrival at the registers, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# The scan enable nets are constant under the mode's case analysis, which repair would leave alone, so the
# analysis is lifted while slew and load are repaired.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Shift paths run from each scan output to the next scan input, which the functional constraints never time. Hold
# is repaired on them too, with scan_en held high and a smaller margin, because each is one short wire between
# neighbouring flops. Setup in shift has a 10 ns clock.
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $shift_hold_margin
set_case_analysis 0 [get_ports scan_en]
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
