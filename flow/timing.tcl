read_sdc $::env(FLOW_SDC)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Placement is judged on wires averaged over M2 to M5, where the lane's signals run.
source $platform/setRC.tcl
set_wire_rc -signal -layers {M2 M3 M4 M5}
# Clock nets are estimated and routed on M5, whose resistance is less than half of the platform's clock figure.
set_wire_rc -clock -layer M5

# Settings of the repair that only this place-and-route tool has come from its make include.
if {[info exists ::env(FLOW_REPAIR_SETUP)] && $::env(FLOW_REPAIR_SETUP) ne ""} {
    {*}$::env(FLOW_REPAIR_SETUP)
}
