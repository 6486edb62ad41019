set level $::env(HANDOFF_LEVEL)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "cal_top"} {
    foreach macro_lef $::env(FLOW_MACRO_LEFS) {
        read_lef $macro_lef
    }
}

# One corner a session, so that no view or report mixes the clock-to-output of two corners.
if {[info exists ::env(HANDOFF_CORNER)]} {
    set corner $::env(HANDOFF_CORNER)
    foreach vt {LVT RVT SLVT} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
    if {$level eq "cal_top"} {
        foreach macro_lib $::env(FLOW_MACRO_LIBS) {
            read_liberty $macro_lib
        }
    }
}

# ROUTED DESIGN
# The top is read with its four lanes as routed netlists, each lane's parasitics under its instance.
proc read_routed_design {level build} {
    read_verilog $::env(HANDOFF_LANE_NETLIST)
    if {$level eq "cal_lane"} {
        link_design cal_lane
        read_spef $build/cal_lane.spef
        return
    }
    read_verilog $::env(HANDOFF_TOP_NETLIST)
    link_design -hier cal_top
    read_spef $build/cal_top.spef
    for {set lane 0} {$lane < 4} {incr lane} {
        read_spef -path u_lane$lane $build/cal_lane.spef
    }
}
