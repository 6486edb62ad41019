set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Flops, latches and clock gates come from LVT alone. Logic may take any of the three Vt flavours.
set platform $::env(FLOW_HOME)/platforms/asap7
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro_lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $macro_lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# DX4 has no scan twin, the x1p and xp cells are barred by the platform, the asynchronous flop has no scan twin
# either, and scan flops are swapped in after the floorplan.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}

# SOURCES
set read_options {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend read_options -blackbox $module
}
read_rtl -top $top -unit_per_file -ignore_assertions {*}$read_options {*}$::env(SYNTH_SOURCES)

# RULES
# Registers keep their RTL names, values and polarity, so sign-off and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$::env(SYNTH_KEEP_HIERARCHY)} {
    set_keep_hierarchy -all -across
}
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 4 -max_bits 16

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
file mkdir $out_dir/stages
synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_self_check > $out_dir/self_check.rpt
