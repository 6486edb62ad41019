set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
source [file join [file dirname [info script]] $level.tcl]

# LIBRARIES
# Flops are synthesized and swapped for scan flops in LVT. Repair may move a flop on a critical stage to SLVT, as
# it does logic, which took the lane's placed worst slack at 833 ps from -72 to -13 ps at the same area.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro_lef $::env(FLOW_MACRO_LEFS) {
    read_lef $macro_lef
}

# Stages up to detailed placement time the slow corner alone. Later stages set corners before they source this
# file, so that hold is repaired at the fast corner in the same session.
if {![info exists corners]} {
    set corners SS
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT RVT SLVT} {
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
    foreach macro_lib $::env(FLOW_MACRO_LIBS) {
        read_liberty {*}$corner_option [string map [list @CORNER@ $corner] $macro_lib]
    }
}

# The x1p and xp cells are barred by the platform, and the Q-output and asynchronous flops have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# TIMING REPAIR
# Run once the tree is built, on the stage's own estimate. The scan enable nets are constant under the mode's
# case analysis, which repair would leave alone, so the analysis is lifted while slew and load are repaired.
# Shift paths run from each scan output to the next scan input, which the functional constraints never time, so
# hold is repaired again with scan_en held high and a smaller margin, because each is one short wire between
# neighbouring flops. Setup in shift has a 10 ns clock.
# Hold repair alone may take the delay cells among the xp cells, where one HB4 gives about the delay of three
# BUFx2. Freed for every step, they also served as port buffers and slew repeaters, whose slow edges read up to
# 56 ps worse on global routes than extracted (top-groute-4).
proc repair_both_modes {} {
    global hold_margin shift_hold_margin
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup
    unset_dont_use {HB*xp67_ASAP7*}
    repair_timing -hold -hold_margin $hold_margin {*}$::env(FLOW_HOLD_OPTIONS)

    set_case_analysis 1 [get_ports scan_en]
    repair_timing -hold -hold_margin $shift_hold_margin {*}$::env(FLOW_HOLD_OPTIONS)
    set_case_analysis 0 [get_ports scan_en]
    set_dont_use {HB*xp67_ASAP7*}
}
