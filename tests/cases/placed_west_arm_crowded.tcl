# west arm over 56% of its area: buffers stacked at its centre, each counted by its full area
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set core [[ord::get_db_block] getCoreArea]
set x [expr {[$core xMin] + 40000}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
set count [expr {int(0.08 * 160 * 150 / $area)}]
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create [ord::get_db_block] $master "crowd_$index"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "crowded the west arm with $count [$master getName]"
