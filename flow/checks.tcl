set block [ord::get_db_block]
set failures {}

# CONSTRAINED ENDPOINTS
# A forwarded clock's output port is the source of its own clock and has no data to time.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
check_setup -unconstrained_endpoints -verbose > $build/reports/unconstrained.rpt
set report [open $build/reports/unconstrained.rpt]
set unconstrained 0
foreach line [split [read $report] \n] {
    if {[regexp {^  (\S+)$} $line -> endpoint] && $endpoint ni $clock_ports} {
        incr unconstrained
    }
}
close $report
if {$unconstrained} {
    lappend failures "$unconstrained unconstrained endpoints (reports/unconstrained.rpt)"
}

# SUPPLIES
# Cells are not yet on their rows after global placement, so the grid is checked on its own and each cell's supply
# pins by their nets.
foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply -floorplanning} message]} {
        lappend failures "supply $supply: $message"
    }
}
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    lappend failures "$open_supplies supply pins left open"
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend failures "macro [$inst getName] is not placed"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] lies outside the core"
    } elseif {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FLOW CHECK FAILED: $failure"
    }
    exit 1
}
puts "flow checks passed: constrained endpoints, supplies, macros"
