source [file join [file dirname [info script]] setup.tcl]

read_db $build/scan_swap.odb
source [file join [file dirname [info script]] timing.tcl]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $placement_density

estimate_parasitics -placement
file mkdir $build/reports
report_worst_slack -max -digits 1 > $build/reports/place_timing.rpt
report_tns -digits 1 >> $build/reports/place_timing.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $build/reports/place_timing.rpt

write_db $build/place.odb
write_def $build/place.def
