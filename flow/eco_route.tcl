source [file join [file dirname [info script]] setup.tcl]

# HELD WIRES
# The router rips up and reroutes neighbours of the nets that it routes, so this session holds every other net as a
# special net, whose wires and vias it never touches, and routes only the listed nets. Their wiring is spliced back
# into the round's DEF afterwards (scripts/eco_splice.py). The session starts from the DEF, since the router stops
# on special nets made in a database read from the flow's own file.
read_def $::env(ECO_ROUTE_DEF)
set block [ord::get_db_block]
set file [open $::env(ECO_ROUTE_NETS)]
set routed [lsearch -all -inline -not [split [read $file] \n] {}]
close $file

# Pins of new, moved and resized cells need room for the router's access: a net with a wire or via on M1, V1 or
# M2 over such a cell is routed again too, and is listed with the rest.
# The cells are judged against the state before the session's edits (ECO_ROUTE_STATE).
source $::env(ECO_ROUTE_STATE)
set bin 1000
set clear [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || ([dict exists $reference_state $name]
        && [dict get $reference_state $name] eq [list $master [$inst getLocation]])} continue
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
        for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
            dict lappend clear $x,$y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
proc over_clear {x1 y1 x2 y2} {
    for {set x [expr {$x1 / $::bin}]} {$x <= $x2 / $::bin} {incr x} {
        for {set y [expr {$y1 / $::bin}]} {$y <= $y2 / $::bin} {incr y} {
            if {![dict exists $::clear $x,$y]} continue
            foreach box [dict get $::clear $x,$y] {
                lassign $box bx1 by1 bx2 by2
                if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
                    return 1
                }
            }
        }
    }
    return 0
}

set held 0
set freed 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set routed [lsort -unique $routed]
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact -sorted $routed [$net getName]] >= 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set boxes {}
    set over 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set low [expr {[$shape isVia] ? "V1" : [[$shape getTechLayer] getName]}]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set low [[$via getBottomLayer] getName]
            lappend boxes [list via $via {*}[$shape getViaXY]]
        } else {
            lappend boxes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        if {!$over && $low in {M1 M2} && [over_clear [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
            set over 1
        }
    }
    if {$over} {
        odb::dbWire_destroy $wire
        lappend routed [$net getName]
        incr freed
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    foreach item $boxes {
        if {[lindex $item 0] eq "via"} {
            lassign $item kind via x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            lassign $item kind layer x1 y1 x2 y2
            odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
set routed [lsort -unique $routed]
set file [open $::env(ECO_ROUTE_NETS_OUT) w]
puts $file [join $routed \n]
close $file
puts "ECO ROUTE: $held nets held, $freed freed over new or moved cells, [llength $routed] to route"

# ROUTING OF THE LISTED NETS
if {[llength $routed] == 0} {
    write_def $::env(ECO_ROUTE_OUT)
    return
}
set_routing_layers -signal M2-$top_routing_layer -clock $clock_routing_layers
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -verbose
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
    -droute_end_iter 64 -verbose 1
write_def $::env(ECO_ROUTE_OUT)
