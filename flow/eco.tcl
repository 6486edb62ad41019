set corners {SS TT FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

read_db $build/final.odb
source [file join [file dirname [info script]] timing.tcl]

# SIGN-OFF PARASITICS
# A rebuild from a clean checkout has no sign-off run yet, so the edits are then judged on the flow's own
# extraction. The edits themselves are fixed, so both give the same layout.
if {[file exists $::env(ECO_SPEF_DIR)/SS.spef]} {
    foreach corner $corners {
        read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
    }
} else {
    set_extraction_rules_file $platform/rcx_patterns.rules
    extract_parasitics -for_timing
}

file mkdir $build/reports
set report $build/reports/eco_timing.rpt
set setup_end {u_cap.queue_word[186]$_DFFE_PP_/D}
set hold_end {u_lane0/in_data[10]}
set slow_clock_pin {u_cap.hist_data_err[91]$_DFFE_PP_/CLK}

puts "ECO BEFORE"
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -scenes SS -to [get_pins $setup_end] -digits 1 >> $report
report_checks -path_delay min -scenes FF -through [get_pins $hold_end] -digits 1 >> $report
report_checks -path_delay min -scenes FF -to [get_pins $setup_end] -digits 1 >> $report

set block [ord::get_db_block]
set clock_net [[$block findITerm $slow_clock_pin] getNet]
set clock_driver [[$clock_net getFirstOutput] getInst]
puts "ECO clock net [$clock_net getName] driven by [$clock_driver getName] ([[$clock_driver getMaster] getName]), [llength [$clock_net getITerms]] pins"
report_net [$clock_net getName] >> $report

# ECO SESSION
remove_fillers
set_routing_layers -signal M2-$top_routing_layer -clock $clock_routing_layers
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# Every placed cell is locked, so that legalisation moves only the buffers added here.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set changed {}

# SETUP PATH
# The last three cells before u_cap.queue_word[186] move to SLVT. A Vt swap keeps the footprint and pins, so their
# wires stay as routed.
foreach name {load_slew12257 _16708_ _16709_} {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set faster [regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL]
    if {$faster ne $master} {
        replace_cell $name $faster
        puts "ECO $name $master -> $faster"
    }
}

# HOLD PATH
set hold_buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $hold_end] \
    -buffer_name eco_hold_in_data10 -net_name eco_hold_in_data10]
lappend changed [sta::sta_to_db_inst $hold_buffer]

# CLOCK PIN SLEW
# The net from gated_buffer_4 runs from the north edge down to six flops at the bottom of the band, across the
# lanes. A second buffer is placed at those far flops and takes them over, so that the long wire drives one pin.
set driver_y [lindex [$clock_driver getLocation] 1]
set far_pins {}
set far_x 0
set far_y 0
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set location [[$iterm getInst] getLocation]
    if {abs([lindex $location 1] - $driver_y) > 50000} {
        lappend far_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        incr far_x [lindex $location 0]
        incr far_y [lindex $location 1]
    }
}
set far_count [llength $far_pins]
set far_location [list [expr {$far_x / $far_count / 1000.0}] [expr {$far_y / $far_count / 1000.0}]]
puts "ECO far clock pins $far_count at $far_location"
set clock_buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $far_pins] \
    -location $far_location -buffer_name eco_clock_far -net_name eco_clock_far]
lappend changed [sta::sta_to_db_inst $clock_buffer]

# LEGALISE
foreach inst $changed {
    set before([$inst getName]) [$inst getLocation]
}
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# REROUTE TOUCHED NETS
# Nets on the new buffers lose their wires, so that the router rebuilds them from fresh guides.
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[lsearch -exact $touched $net] < 0} {
            lappend touched $net
        }
    }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "ECO reroute [$net getName]"
}
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
    -droute_end_iter 64 -verbose 1

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_antennas -report_file $build/reports/eco_antenna.rpt

# ECO DATABASE
write_db $build/eco.odb
write_def $build/eco.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $build/eco.v

# TIMING AFTER
# The flow's own extraction replaces the sign-off SPEF here, for every net.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
puts "ECO AFTER"
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -scenes SS -to [get_pins $setup_end] -digits 1 >> $report
report_checks -path_delay min -scenes FF -through [get_pins $hold_end] -digits 1 >> $report
report_checks -path_delay min -scenes FF -to [get_pins $setup_end] -digits 1 >> $report
report_net [$clock_net getName] >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
