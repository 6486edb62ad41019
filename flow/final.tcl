set corners {SS FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

read_db $build/detail_route.odb
source [file join [file dirname [info script]] timing.tcl]

# FILL
# Plain fillers of every Vt, so that each gap takes the implant of its neighbours. Decaps placed after routing
# can break spacing to the wires over them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# FINAL DATABASE
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
if {$level eq "cal_lane"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $build/final.v

# PARASITICS AND TIMING
# The kit has one set of extraction rules, so every corner reads the same SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $build/parasitics
write_spef $build/parasitics/$level.spef
foreach corner $corners {
    read_spef -corner $corner $build/parasitics/$level.spef
}

file mkdir $build/reports
report_design_area > $build/reports/final_timing.rpt
report_worst_slack -max -digits 1 >> $build/reports/final_timing.rpt
report_worst_slack -min -digits 1 >> $build/reports/final_timing.rpt
report_tns -digits 1 >> $build/reports/final_timing.rpt
report_clock_latency -scenes SS -digits 1 >> $build/reports/final_timing.rpt
report_clock_latency -scenes FF -digits 1 >> $build/reports/final_timing.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $build/reports/final_timing.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 >> $build/reports/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/final_timing.rpt
