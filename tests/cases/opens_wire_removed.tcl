# bad input of the open-net check: the first routed signal net of three or more pins loses its wire
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [llength [$net getITerms]] < 3} continue
  puts "wire of [$net getName] removed"
  odb::dbWire_destroy [$net getWire]
  break
}
