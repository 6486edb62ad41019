set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach library {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${library}_1x_220121a.lef
}
if {$level eq "cal_top"} {
    read_lef $platform/lef/fakeram_256x64.lef
    read_lef $platform/lef/fakeram7_128x64.lef
    read_lef $::env(LANE_LEF)
}
read_def $layout
