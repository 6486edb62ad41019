# The four lane branches are routed on M6 and M7, each of their three wires as long as the same wire of the
# other branches. The router takes the layers and lengths from this tool's own command.
foreach segment {drive bar tap} {
    set nets [lmap lane {0 1 2 3} {set name trunk_lane${lane}_${segment}_out}]
    set_net_routing -layers M6-M7 -match_length 1 $nets
}
