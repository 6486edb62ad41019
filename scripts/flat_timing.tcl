set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir

# DESIGN
# The lanes are read as their routed netlists, not as their timing views, so every lane flop is timed in place.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach library {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${library}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef

foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# The layout defaults to the final databases of both levels with the flow's own extraction.
set layout [dict create top_netlist build/cal_top/final.v top_spef build/cal_top/parasitics/cal_top.spef \
    lane_netlist build/cal_lane/final.v lane_spef build/cal_lane/parasitics/cal_lane.spef]
foreach key [dict keys $layout] {
    set variable CHECK_[string toupper $key]
    if {[info exists ::env($variable)]} {
        dict set layout $key $::env($variable)
    }
}
read_verilog [dict get $layout lane_netlist]
read_verilog [dict get $layout top_netlist]
link_design -hier cal_top

read_spef [dict get $layout top_spef]
for {set lane 0} {$lane < 4} {incr lane} {
    read_spef -path u_lane$lane [dict get $layout lane_spef]
}

# PORT BUDGETS
# The constraints count every port budget from the register nearest the mean clock arrival. Sign-off reads the
# lanes as blocks, so only the top's own registers count there. Here the lane flops would count as well and move
# that register, so the lanes' clock inputs are disabled while the constraints are read, and the budgets count
# from the register that sign-off takes.
set lane_clock_pins {}
for {set lane 0} {$lane < 4} {incr lane} {
    foreach clock {clk_smp clk_ring} {
        foreach pin [get_pins -of_objects [get_nets u_lane$lane/$clock]] {
            if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
                lappend lane_clock_pins $pin
            }
        }
    }
}
if {[llength $lane_clock_pins] != 8} {
    puts "FLAT CHECK FAILED ($mode $corner): [llength $lane_clock_pins] lane clock inputs found, not 8"
    exit 1
}
set_disable_timing $lane_clock_pins
set ::clock_tree_built 1
read_sdc constraints/cal_top_$mode.sdc
set_propagated_clock [all_clocks]
set budget_clocks {clk_smp clk_ring clk_trim}
set references [lmap clock $budget_clocks {get_full_name [lindex [at_mean_arrival $clock] end]}]
set top_means [lmap clock $budget_clocks {mean_clock_arrival $clock}]
unset_disable_timing $lane_clock_pins
set all_means [lmap clock $budget_clocks {mean_clock_arrival $clock}]
foreach clock $budget_clocks reference $references top $top_means all $all_means {
    puts [format "port budgets on %s from %s: mean register arrival %.1f ps, %.1f ps with the lane flops" \
        $clock $reference $top $all]
}

# SETUP AND HOLD
set report $out_dir/flat_${mode}_$corner.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]

# PORT SLACK
set ports [open $out_dir/ports_${mode}_$corner.tsv w]
puts $ports "port\tsetup_ps\thold_ps"
foreach port [concat [all_inputs] [all_outputs]] {
    puts $ports [join [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $ports

# RUN
# The commit and the layout that every figure of this session comes from. A work tree with changes is marked.
if {[catch {exec git rev-parse --short HEAD} commit]} {
    set commit "outside a git checkout"
} elseif {[exec git status --porcelain --untracked-files=no] ne ""} {
    append commit " with changes"
}
set record [open $out_dir/flat_${mode}_$corner.run w]
puts $record "commit\t$commit"
dict for {key path} $layout {
    puts $record "$key\t$path"
}
close $record

# REGIONS
# Late arrivals at the register clock pins (and the SRAM clock pins), with derates, grouped by the gate that
# clocks them.
proc region_of {name} {
    if {[regexp {^u_lane(\d)/} $name -> lane]} {
        return lane$lane
    }
    if {[string match u_cap.* $name]} {
        return capture
    }
    if {[string match u_trim.trim_data* $name]} {
        return trim
    }
    return top
}
set sinks [get_pins -of_objects [all_registers] -filter "is_register_clock"]
set ram_pins {}
set ram_arrivals {}
foreach ram [get_cells -filter "ref_name =~ fakeram*"] {
    lappend sinks [get_pins -of_objects $ram -filter "name == clk"]
    lappend ram_pins [get_full_name [get_pins -of_objects $ram -filter "name == clk"]]
}
# The SRAM clock pins count as register clock pins too, so each pin is taken once.
foreach pin $sinks {
    set name [get_full_name $pin]
    if {[info exists seen($name)]} continue
    set seen($name) 1
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} continue
    if {"clk_ring" in [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    set region [region_of $name]
    lappend arrivals($region) $arrival
    if {$name in $ram_pins} {
        lappend ram_arrivals $arrival
    }
    if {![info exists earliest($region)] || $arrival < [lindex $earliest($region) 0]} {
        set earliest($region) [list $arrival $name]
    }
    if {![info exists latest($region)] || $arrival > [lindex $latest($region) 0]} {
        set latest($region) [list $arrival $name]
    }
}

# GATE ENABLES
set gates {lane0 u_clk.u_lane_gate[0].u_icg lane1 u_clk.u_lane_gate[1].u_icg lane2 u_clk.u_lane_gate[2].u_icg
    lane3 u_clk.u_lane_gate[3].u_icg capture u_clk.u_cap_gate.u_icg trim u_clk.u_trim_gate.u_icg}

# The synthesized gates of the lane's power groups, the registers that load only when they change: the power
# accumulators, their total, the figure registers and the upper halves of the epoch sums. The worst enable over
# the four lanes is reported.
set power_pattern {/u_epoch/(err_acc|slope_acc|total_power|fig_err_pow|fig_slope_pow|g_sum[^/]*/high)[^/]*/CLK$}
set power_gates {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    if {![string match u_lane* [get_full_name $gate]]} continue
    foreach sink [get_fanout -from [get_pins -of_objects $gate -filter "name == GCLK"] -endpoints_only -flat] {
        if {[regexp $power_pattern [get_full_name $sink]]} {
            lappend power_gates $gate
            break
        }
    }
}

# TRUNK ARRIVALS
for {set lane 0} {$lane < 4} {incr lane} {
    set tap [get_nets -of_objects [get_pins trunk_lane${lane}_tap/Y]]
    set loads [get_pins -of_objects $tap -filter "direction == input"]
    set pin_arrival($lane) [get_property [get_pins u_lane$lane/clk_smp] arrival_max_rise]
    foreach load $loads {
        if {![get_property $load is_hierarchical]} {
            set pin_arrival($lane) [get_property $load arrival_max_rise]
        }
    }
}

# FORWARDED TRIM CLOCK
# trim_data against clk_trim_out at the south pins: how long after the forwarded edge the data changes.
set forward_late [get_property [get_ports clk_trim_out] arrival_max_rise]
set forward_early [get_property [get_ports clk_trim_out] arrival_min_rise]
set trim_early {}
set trim_late {}
foreach port [get_ports {trim_data[*]}] {
    foreach edge {rise fall} {
        lappend trim_early [get_property $port arrival_min_$edge]
        lappend trim_late [get_property $port arrival_max_$edge]
    }
}
set phase_low [expr {[tcl::mathfunc::min {*}$trim_early] - $forward_late}]
set phase_high [expr {[tcl::mathfunc::max {*}$trim_late] - $forward_early}]

# A lane is a partition, whose clk_smp skew may be 80 ps at most. The negative check sets a lower limit.
set lane_skew_limit 80
if {[info exists ::env(CHECK_LANE_SKEW_LIMIT)]} {
    set lane_skew_limit $::env(CHECK_LANE_SKEW_LIMIT)
}

set table [open $out_dir/trunk_${mode}_$corner.tsv w]
puts $table "region\tinsertion_min_ps\tinsertion_max_ps\tskew_ps\tenable_setup_ps\tenable_hold_ps\tearliest_sink\tlatest_sink"
set failures {}
set all {}
set lane_skews {0}
foreach region {lane0 lane1 lane2 lane3 capture trim top} {
    if {![info exists arrivals($region)]} {
        lappend failures "no clock sinks found in region $region"
        continue
    }
    set low [tcl::mathfunc::min {*}$arrivals($region)]
    set high [tcl::mathfunc::max {*}$arrivals($region)]
    if {$region ne "trim"} {
        lappend all $low $high
    }
    set setup -
    set hold -
    if {[dict exists $gates $region]} {
        set enable [get_pins "[dict get $gates $region]/ENA"]
        set setup [format %.1f [get_property $enable slack_max]]
        set hold [format %.1f [get_property $enable slack_min]]
        if {$setup < 0 || $hold < 0} {
            lappend failures "gate enable of $region: setup $setup ps, hold $hold ps"
        }
    }
    puts $table [format "%s\t%.1f\t%.1f\t%.1f\t%s\t%s\t%s\t%s" $region $low $high [expr {$high - $low}] $setup $hold \
        [lindex $earliest($region) 1] [lindex $latest($region) 1]]
    if {$region eq "trim" && $high > 420} {
        lappend failures [format "clk_trim insertion %.1f ps, over 420" $high]
    } elseif {$region ne "trim" && $high > 595} {
        lappend failures [format "clk_smp insertion in %s %.1f ps, over 595" $region $high]
    }
    if {[string match lane* $region]} {
        lappend lane_skews [expr {$high - $low}]
        if {$high - $low > $lane_skew_limit} {
            lappend failures [format "clk_smp skew in %s %.1f ps, over %s" $region [expr {$high - $low}] $lane_skew_limit]
        }
    }
}
set block_skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
set pin_values [lmap lane {0 1 2 3} {set pin_arrival($lane)}]
set trunk_spread [expr {[tcl::mathfunc::max {*}$pin_values] - [tcl::mathfunc::min {*}$pin_values]}]
puts $table [format "lane pins\t%.1f\t%.1f\t%.1f\t-\t-" [tcl::mathfunc::min {*}$pin_values] [tcl::mathfunc::max {*}$pin_values] $trunk_spread]
puts $table [format "block\t-\t-\t%.1f\t-\t-" $block_skew]
if {[llength $power_gates] == 0} {
    lappend failures "no gates of the lanes' power groups found"
} else {
    set power_setup [tcl::mathfunc::min {*}[lmap gate $power_gates {get_property [get_pins -of_objects $gate -filter "name == ENA"] slack_max}]]
    set power_hold [tcl::mathfunc::min {*}[lmap gate $power_gates {get_property [get_pins -of_objects $gate -filter "name == ENA"] slack_min}]]
    puts $table [format "lane power gates\t-\t-\t%d\t%.1f\t%.1f" [llength $power_gates] $power_setup $power_hold]
    if {$power_setup < 0 || $power_hold < 0} {
        lappend failures [format "gate enable of the lanes' power groups: setup %.1f ps, hold %.1f ps" $power_setup $power_hold]
    }
}
if {[llength $ram_arrivals] != 9} {
    lappend failures "[llength $ram_arrivals] SRAM clock pins timed, not 9"
} else {
    set ram_low [tcl::mathfunc::min {*}$ram_arrivals]
    set ram_high [tcl::mathfunc::max {*}$ram_arrivals]
    puts $table [format "srams\t%.1f\t%.1f\t%.1f\t-\t-" $ram_low $ram_high [expr {$ram_high - $ram_low}]]
}
puts $table [format "clk_trim_out\t%.1f\t%.1f\t-\t-\t-" $forward_early $forward_late]
puts $table [format "trim phase\t%.1f\t%.1f\t-\t-\t-" $phase_low $phase_high]
puts $table [format "slack\tsetup %.1f\thold %.1f\t-\t-\t-" $setup_wns $hold_wns]
close $table

if {$block_skew > 100} {
    lappend failures [format "block-wide clk_smp skew %.1f ps, over 100" $block_skew]
}
if {$trunk_spread > 25} {
    lappend failures [format "lane pin arrivals spread over %.1f ps, over 25" $trunk_spread]
}
if {$setup_wns < 0 || $hold_wns < 0} {
    lappend failures [format "flat timing: setup %.1f ps, hold %.1f ps" $setup_wns $hold_wns]
}
foreach failure $failures {
    puts "FLAT CHECK FAILED ($mode $corner): $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "flat timing passed ($mode $corner): setup [format %.1f $setup_wns] ps, hold [format %.1f $hold_wns] ps, block skew [format %.1f $block_skew] ps, lane skew [format %.1f [tcl::mathfunc::max {*}$lane_skews]] ps, trunk spread [format %.1f $trunk_spread] ps"
