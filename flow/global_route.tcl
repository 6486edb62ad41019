set corners {SS FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

read_db $build/cts.odb
source [file join [file dirname [info script]] timing.tcl]

# ESTIMATES
# Wires are estimated from the extraction rules where the tool can do that, as in the clock tree stage.
if {$::env(FLOW_ESTIMATE_RULES) ne ""} {
    {*}$::env(FLOW_ESTIMATE_RULES) $platform/rcx_patterns.rules
}

# GLOBAL ROUTE
set_routing_layers -signal M2-$top_routing_layer -clock $clock_routing_layers
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
file mkdir $build/reports
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# The SDC is read again on the routed estimate, so that the port budgets count from the mean clock arrival that
# the routes give. Read before any estimate, it picked a reference register 26 ps late at FF, and the scan inputs
# into the lanes met hold here by 29 ps and at sign-off by 0.1 ps.
estimate_parasitics -global_routing
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $build/reports/global_route_timing.rpt
report_worst_slack -min -digits 1 >> $build/reports/global_route_timing.rpt

global_route -start_incremental
repair_both_modes
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_design_area >> $build/reports/global_route_timing.rpt
report_worst_slack -max -digits 1 >> $build/reports/global_route_timing.rpt
report_worst_slack -min -digits 1 >> $build/reports/global_route_timing.rpt
report_tns -digits 1 >> $build/reports/global_route_timing.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $build/reports/global_route_timing.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 >> $build/reports/global_route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/global_route_timing.rpt

write_db $build/global_route.odb
write_def $build/global_route.def
write_guides $build/global_route.guide
