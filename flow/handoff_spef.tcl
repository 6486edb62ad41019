source [file join [file dirname [info script]] handoff_setup.tcl]

read_def $::env(HANDOFF_DEF)

# PARASITICS
# ASAP7 has one set of extraction rules, so one SPEF serves the slow, typical and fast corners. The technology LEF
# gives the cuts no resistance, so they take the platform's figures (ohms a cut), as sign-off's extraction does.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$level.spef
