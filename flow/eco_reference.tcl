source [file join [file dirname [info script]] setup.tcl]

# REFERENCE NETLIST
# The patched RTL's synthesis keeps the hierarchy. Linked here it takes the flat instance names of the layout, so
# that its registers pair with the routed lane's by name.
read_verilog $::env(ECO_REFERENCE)
link_design $level
write_verilog $::env(ECO_REFERENCE_FLAT)
