set level $::env(PICTURE_LEVEL)
set layout $::env(PICTURE_DEF)
source [file join [file dirname [info script]] read_layout.tcl]

# Supply straps are left out, so that cells, macros and signal wires show.
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_OUT)
