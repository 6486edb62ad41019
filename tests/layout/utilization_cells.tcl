set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
set count [expr {int(ceil(120.0 / $area))}]
for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $master extra_buffer_$index]
    $inst setLocation 0 0
}
puts [format "added %d buffers, %.1f um2" $count [expr {$count * $area}]]
