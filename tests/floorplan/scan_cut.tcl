set lane_net [[[ord::get_db_block] findInst u_lane0] findITerm "scan_out\[3\]"]
set lane_net [$lane_net getNet]
foreach iterm [$lane_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        puts "cut [[$iterm getInst] getName]/SI off lane 0's scan output 3"
        $iterm disconnect
    }
}
