source [file join [file dirname [info script]] handoff_setup.tcl]

read_def $::env(HANDOFF_DEF)

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $build/$level.lef
