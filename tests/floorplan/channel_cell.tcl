set die [[ord::get_db_block] getDieArea]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_seq.* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {([$die xMin] + [$die xMax]) / 2}] [expr {[$die yMax] - 1500}]
        puts "moved [$inst getName] into the north channel"
        break
    }
}
