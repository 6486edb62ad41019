set corners {SS FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

read_db $build/global_route.odb
source [file join [file dirname [info script]] timing.tcl]

# DETAILED ROUTE
file mkdir $build/reports
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
    -droute_end_iter 64 -verbose 1

# ANTENNAS
check_antennas -report_file $build/reports/antenna.rpt

write_db $build/detail_route.odb
write_def $build/detail_route.def
