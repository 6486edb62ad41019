source [file join [file dirname [info script]] setup.tcl]

read_db $build/scan_stitch.odb
source [file join [file dirname [info script]] timing.tcl]

# PORT BUFFERS AND DESIGN REPAIR
buffer_ports -inputs -outputs
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $build/reports/detail_place_timing.rpt
report_tns -digits 1 >> $build/reports/detail_place_timing.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $build/reports/detail_place_timing.rpt
report_design_area >> $build/reports/detail_place_timing.rpt

write_db $build/detail_place.odb
write_def $build/detail_place.def
