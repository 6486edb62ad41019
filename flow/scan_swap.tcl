source [file join [file dirname [info script]] setup.tcl]

read_db $build/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# FLOP SWAP
# Every DFFHQNxN becomes SDFHxN in place. Both have only QN, so the functional polarity is unchanged and the scan
# data through a chain is inverted at every flop. SI and SE stay open until the chains are stitched, so that
# placement does not buffer the scan enable on its own.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_L$} $master_name -> drive]} continue
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_L]

    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    $scan_flop setLocation {*}$location
    $scan_flop setOrient $orient
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    incr swapped
}
puts "scan swap: $swapped flops"

global_connect

write_db $build/scan_swap.odb
write_def $build/scan_swap.def
