set corners {SS FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

read_def $::env(ECO_ROUTED_DEF)
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
source $build/eco_start.tcl
set block [ord::get_db_block]
set touched_nets {}
set report [open $build/reports/eco_round.rpt a]

# Margins of the repair, on the flow's own extraction.
set eco_setup_margin 12
set eco_hold_margin 5
set eco_shift_hold_margin 4

# TIMING ON THE ROUTED EDITS
# New nets, new loads on reused nets and the new clock sinks are judged on extracted wires. Repair buffers the new
# nets where slew, load or fanout need it, sizes cells on paths under the margin, with no Vt swap and no change to
# the clock tree, and pads hold only where an end misses the margin. SLVT cells stay barred, so that no cell joins
# that flavour.
extract_round eco_first
puts $report "first route: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps (extracted)"
set entry_state [cell_state]
set_dont_use {*_ASAP7_75t_SL}
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -sequence size -skip_vt_swap -skip_last_gasp -setup_margin $eco_setup_margin
unset_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_last_gasp
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $eco_shift_hold_margin -hold_missed_only -skip_last_gasp
set_case_analysis 0 [get_ports scan_en]
set_dont_use {HB*xp67_ASAP7*}
join_supplies
set changed 0
dict for {name value} [cell_state] {
    if {![dict exists $entry_state $name] || [dict get $entry_state $name] ne $value} {
        incr changed
    }
}
puts $report "repair: $changed cells added or resized"
legalize

puts $report "nets to route again: [release_touched $entry_state $build/eco_touched_2.txt]"
write_def $build/eco_edit_2.def
write_reference_state $entry_state $build/eco_state_2.tcl
close $report
