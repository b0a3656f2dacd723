set build $::env(CHEST_BUILD)
set database place
if {[info exists ::env(CHEST_DATABASE)]} {
  set database $::env(CHEST_DATABASE)
}
read_db $build/$database.odb
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

proc microns {value} {
  return [expr {$value / $::dbu}]
}

# outline and notch
set die [$block getDieArea]
set die_bottom [microns [$die yMin]]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set notch_left $die_width
set notch_bottom $die_height
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    set notch_left [microns [$box xMin]]
    set notch_bottom [microns [$box yMin]]
  }
}

# same sides as flow/check_placed.tcl
proc side_of {bterm} {
  global die_bottom die_width die_height notch_left notch_bottom
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set left [microns [$box xMin]]
  set bottom [microns [$box yMin]]
  set right [microns [$box xMax]]
  set top [microns [$box yMax]]
  if {$left < 1e-3} { return west }
  if {$right > $die_width - 1e-3} { return east }
  if {$bottom < $die_bottom + 1e-3} { return south }
  if {$top > $die_height - 1e-3} { return north }
  if {abs($right - $notch_left) < 1e-3 && $bottom >= $notch_bottom} { return notch_west }
  if {abs($top - $notch_bottom) < 1e-3 && $left >= $notch_left} { return notch_south }
  return inside
}

# signal pins by side, then along the side
set sides {west north east south notch_west notch_south}
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0 || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "$name is not placed"
  }
  set side [side_of $bterm]
  if {$side eq "inside"} {
    error "$name lies on no edge of the outline"
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [$bpin getBBox]
  set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set along [expr {$side in {west east notch_west} ? $y : $x}]
  lappend pins [list [lsearch $sides $side] $along $name $side $layer $x $y]
}
set pins [lsort -integer -index 0 [lsort -real -index 1 $pins]]

# pin order file
set pins_file $::env(CHEST_FLOW)/pins.txt
if {[info exists ::env(CHEST_PINS)]} {
  set pins_file $::env(CHEST_PINS)
}
set file [open $pins_file w]
puts $file "# pin order, written by flow/write_pins.tcl: name, side, layer, centre x and y in um"
set counts [dict create]
foreach pin $pins {
  lassign $pin index along name side layer x y
  puts $file [format "%s %s %s %.3f %.3f" $name $side $layer $x $y]
  dict incr counts $side
}
close $file
dict for {side count} $counts {
  puts "pins on the $side side: $count"
}
puts "[llength $pins] pins written to $pins_file"
