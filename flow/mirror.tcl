# mirroring of placed cells about their vertical axis wherever it shortens the half-perimeter of
# their nets, visiting the cells in the database's own order. It stands in for the placer's
# optimize_mirroring, whose result varied between builds of the same inputs with the same thread
# count: the stage's input was the same file in runs r17 and r18 and in the release check of 1.2,
# and it mirrored 27,299, 27,298 and 27,299 cells of revision A, after which the global route's
# repair and the ECO went different ways (the release check repeated r17, not r18).
#
# a net's span along x is the only part of its half-perimeter that a mirror changes. A cell is
# mirrored when that lowers the sum of its nets' spans, a tie leaves it as it is, and each mirror
# counts at once for the cells visited after it. A second pass takes what the first one's mirrors
# opened (on r18's placed A, 1,451 more cells and 0.07% of the span). Supply nets, special nets and
# nets of more than 100 pins are left out, as the placer's own command leaves them. Each pin stands at the centre of
# its shapes (getAvgXY), and a port at the centre of its pin.

proc mirror_cells {{passes 2}} {
  set block [ord::get_db_block]
  set max_pins 100
  # xs($net) is the x of each pin of a counted net; at($inst) lists, for each of the cell's pins
  # on a counted net, the net and the pin's place in that list
  array set xs {}
  array set at {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net isSpecial]} continue
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    set count [expr {[llength $iterms] + [llength $bterms]}]
    if {$count < 2 || [llength $iterms] > $max_pins} continue
    set name [$net getId]
    set list {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      lappend at([[$iterm getInst] getId]) [list $name [llength $list]]
      lappend list $x
    }
    foreach bterm $bterms {
      foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$bpin getBBox]
        lappend list [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
    set xs($name) $list
  }
  set flip {R0 MY MY R0 MX R180 R180 MX}
  set mirrored 0
  set before 0
  foreach name [array names xs] {
    set values [lsort -integer $xs($name)]
    incr before [expr {[lindex $values end] - [lindex $values 0]}]
  }
  for {set pass 1} {$pass <= $passes} {incr pass} {
    foreach inst [$block getInsts] {
      set id [$inst getId]
      if {![info exists at($id)]} continue
      if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
      set orient [$inst getOrient]
      if {![dict exists $flip $orient]} continue
      set box [$inst getBBox]
      set axis [expr {[$box xMin] + [$box xMax]}]
      # the nets of the cell, each with the list that the mirror would give it
      set changed [dict create]
      foreach entry $at($id) {
        lassign $entry name index
        if {![dict exists $changed $name]} {
          dict set changed $name $xs($name)
        }
        set list [dict get $changed $name]
        dict set changed $name [lreplace $list $index $index [expr {$axis - [lindex $list $index]}]]
      }
      set delta 0
      dict for {name list} $changed {
        set old [lsort -integer $xs($name)]
        set new [lsort -integer $list]
        incr delta [expr {([lindex $new end] - [lindex $new 0]) - ([lindex $old end] - [lindex $old 0])}]
      }
      if {$delta >= 0} continue
      $inst setLocationOrient [dict get $flip $orient]
      dict for {name list} $changed {
        set xs($name) $list
      }
      incr mirrored
    }
  }
  set after 0
  foreach name [array names xs] {
    set values [lsort -integer $xs($name)]
    incr after [expr {[lindex $values end] - [lindex $values 0]}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "mirror: %d cells mirrored, span of their nets along x from %.1f to %.1f um" $mirrored \
    [expr {double($before) / $dbu}] [expr {double($after) / $dbu}]]
  return $mirrored
}
