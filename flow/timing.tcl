read_sdc $::env(FLOW_SDC)

# Placement is judged on wires averaged over M2 to M5, where the lane's signals run.
source $platform/setRC.tcl
set_wire_rc -signal -layers {M2 M3 M4 M5}
set_wire_rc -clock -layers {M4 M5}
