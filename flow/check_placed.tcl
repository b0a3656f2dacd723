set build $::env(CHEST_BUILD)
# the placed database by default; CI holds the database after global placement and stitching
set database place
if {[info exists ::env(CHEST_DATABASE)]} {
  set database $::env(CHEST_DATABASE)
}
read_db $build/$database.odb
set block [ord::get_db_block]

# a bad input for the check's own test, an edit of the database in memory
if {[info exists ::env(CHEST_PLACED_EDIT)]} {
  source $::env(CHEST_PLACED_EDIT)
}
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
set failures {}
set revision A
if {[info exists ::env(CHEST_REVISION)]} {
  set revision $::env(CHEST_REVISION)
}
if {$revision ni {A B}} {
  error "revision $revision is neither A nor B"
}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc microns {value} {
  return [expr {$value / $::dbu}]
}

# targets
# revision A's outline is sized for 50% once routed, so the routed L must land within a point of it
# revision B, a band shorter, may fill its L and each arm to 56%, and its sample pins must also clear
# the southern tenth of its own outline
set utilization_target 50.0
set utilization_tolerance 1.0
set revision_b_utilization_limit 56.0
set arm_utilization_limit [expr {$revision eq "B" ? 56.0 : 55.0}]
set slvt_limit 25.0
set notch_width_share 0.35
set notch_height_share 0.40
set sample_floor_share 0.15
set revision_b_sample_floor_share 0.10
set top_layer M7
set core_chains 8
set allowed_orients {R0 MY}

# outline and notch
set die [$block getDieArea]
set die_bottom [microns [$die yMin]]
set die_width [microns [$die xMax]]
set die_top [microns [$die yMax]]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# B keeps A's coordinates and notch, so the notch targets are shares of A's outline, which starts at
# y 0, and never of B's own height
set outline_height $die_top
set notch_left [expr {$die_width * (1 - $notch_width_share)}]
set notch_bottom [expr {$outline_height * (1 - $notch_height_share)}]
puts [format "revision %s, die %.3f x %.3f um from y %.3f, notch from x %.3f y %.3f" \
  $revision $die_width [expr {$die_top - $die_bottom}] $die_bottom $notch_left $notch_bottom]

# the notch as built must match the targets within a row
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {abs([microns [$box xMin]] - $notch_left) < 0.3 && abs([microns [$box yMin]] - $notch_bottom) < 0.3
      && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    set blocked 1
    set notch_left [microns [$box xMin]]
    set notch_bottom [microns [$box yMin]]
  }
}
if {!$blocked} {
  fail "no placement blockage covers the notch"
}
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[microns [$box xMin]] <= $notch_left + 0.2 && [microns [$box yMin]] <= $notch_bottom + 0.2
      && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $obstructed} {
    fail "no routing blockage on $layer in the notch"
  }
}

proc in_notch {box} {
  expr {[microns [$box xMax]] > $::notch_left + 0.1 && [microns [$box yMax]] > $::notch_bottom + 0.1}
}

# global placement leaves cells across the notch's edge for the legalizer, so cells are judged
# against the notch only once legalized
set legalized [expr {$database ni {global stitch}}]
if {!$legalized} {
  puts "cells not judged against the notch before legalization"
}

# nothing placed, no row and no supply wire in the notch
foreach row [$block getRows] {
  if {[in_notch [$row getBBox]]} {
    fail "row [$row getName] reaches into the notch"
  }
}
foreach inst [$block getInsts] {
  if {$legalized && [in_notch [$inst getBBox]]} {
    fail "[$inst getName] lies in the notch"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_notch $box]} {
        fail "supply wire of [$net getName] on [[$box getTechLayer] getName] in the notch"
        break
      }
    }
  }
}

# utilization of the L and of each arm: cells, taps and srams over the core
proc overlap {box left bottom right top} {
  set width [expr {min([microns [$box xMax]], $right) - max([microns [$box xMin]], $left)}]
  set height [expr {min([microns [$box yMax]], $top) - max([microns [$box yMin]], $bottom)}]
  expr {max($width, 0) * max($height, 0)}
}
set arms [dict create \
  west [list $core_left $core_bottom $notch_left $core_top] \
  east [list $notch_left $core_bottom $core_right $notch_bottom]]
set total_area 0
set total_used 0
set slvt 0
set cells 0
dict for {arm bounds} $arms {
  lassign $bounds left bottom right top
  set area [expr {($right - $left) * ($top - $bottom)}]
  set used 0
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    set used [expr {$used + [overlap [$inst getBBox] $left $bottom $right $top]}]
  }
  set utilization [expr {100 * $used / $area}]
  puts [format "%s arm: %.0f um2 used of %.0f um2, %.1f%%" $arm $used $area $utilization]
  if {$utilization > $arm_utilization_limit} {
    fail [format "%s arm utilization %.1f%% over %.0f%%" $arm $utilization $arm_utilization_limit]
  }
  set total_area [expr {$total_area + $area}]
  set total_used [expr {$total_used + $used}]
}
set utilization [expr {100 * $total_used / $total_area}]
puts [format "utilization: %.1f%% of %.0f um2" $utilization $total_area]
if {$revision eq "B"} {
  if {$utilization > $revision_b_utilization_limit} {
    fail [format "utilization %.1f%% over %.0f%%" $utilization $revision_b_utilization_limit]
  }
} else {
  if {$utilization > $utilization_target + $utilization_tolerance} {
    fail [format "utilization %.1f%% over %.0f%% + %.0f" $utilization $utilization_target $utilization_tolerance]
  }
  if {$database eq "final" && $utilization < $utilization_target - $utilization_tolerance} {
    fail [format "routed utilization %.1f%% under %.0f%% - %.0f" $utilization $utilization_target $utilization_tolerance]
  }
}

# threshold voltage mix
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP} || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "cells: %d, SLVT %d (%.1f%%)" $cells $slvt $slvt_share]
if {$slvt_share > $slvt_limit} {
  fail [format "SLVT share %.1f%% over %.0f%%" $slvt_share $slvt_limit]
}

# supply pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  fail "$unconnected supply pins on no net or the wrong one"
}

# srams: orientation, grid, inside the L, apart
set grid [expr {max(1, round([$tech getManufacturingGrid]))}]
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend srams $inst
  set box [$inst getBBox]
  if {[$inst getOrient] ni $allowed_orients} {
    fail "[$inst getName] is [$inst getOrient], not one of $allowed_orients"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid || [microns [$box xMin]] < $core_left - 1e-6 || [microns [$box yMin]] < $core_bottom - 1e-6
      || [microns [$box xMax]] > $core_right + 1e-6 || [microns [$box yMax]] > $core_top + 1e-6} {
    fail "[$inst getName] lies off the grid or outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is [$inst getPlacementStatus]"
  }
}
for {set first 0} {$first < [llength $srams]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $srams]} {incr second} {
    set a [[lindex $srams $first] getBBox]
    set b [[lindex $srams $second] getBBox]
    if {[overlap $a [microns [$b xMin]] [microns [$b yMin]] [microns [$b xMax]] [microns [$b yMax]]] > 0} {
      fail "[[lindex $srams $first] getName] overlaps [[lindex $srams $second] getName]"
    }
  }
}
puts "srams: [llength $srams]"
if {[llength $srams] != 13} {
  fail "[llength $srams] srams, 13 expected"
}

# pins: side, layer
proc side_of {bterm} {
  global die_bottom die_width die_top notch_left notch_bottom
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set left [microns [$box xMin]]
  set bottom [microns [$box yMin]]
  set right [microns [$box xMax]]
  set top [microns [$box yMax]]
  if {$left < 1e-3} { return west }
  if {$right > $die_width - 1e-3} { return east }
  if {$bottom < $die_bottom + 1e-3} { return south }
  if {$top > $die_top - 1e-3} { return north }
  if {abs($right - $notch_left) < 1e-3 && $bottom >= $notch_bottom} { return notch_west }
  if {abs($top - $notch_bottom) < 1e-3 && $left >= $notch_left} { return notch_south }
  return inside
}
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set pin_sides [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[lsearch $layer_order $layer] > [lsearch $layer_order $top_layer]} {
          fail "supply pin $name on $layer, above $top_layer"
        }
      }
    }
    continue
  }
  if {[llength [$bterm getBPins]] == 0 || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    fail "$name is not placed"
    continue
  }
  set side [side_of $bterm]
  dict lappend pin_sides $side $name
  set box [[lindex [$bterm getBPins] 0] getBBox]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[lsearch $layer_order $layer] > [lsearch $layer_order $top_layer]} {
        fail "$name on $layer, above $top_layer"
      }
    }
  }
  switch -glob $name {
    rx* {
      set wanted west
      if {[microns [$box yMin]] < $sample_floor_share * $outline_height} {
        fail "$name below [expr {int($sample_floor_share * 100)}]% of the height"
      }
      if {$revision eq "B" && [microns [$box yMin]] < $die_bottom + $revision_b_sample_floor_share * ($die_top - $die_bottom)} {
        fail "$name in the southern [expr {int($revision_b_sample_floor_share * 100)}]% of revision B's outline"
      }
    }
    eq_* { set wanted {notch_west notch_south} }
    ring_clk - ring_rst_n { set wanted north }
    ring_* { set wanted south }
    default { set wanted north }
  }
  if {$side ni $wanted} {
    fail "$name on the $side side, wanted $wanted"
  }
}
dict for {side names} $pin_sides {
  puts "pins on the $side side: [llength $names]"
}
foreach side {notch_west notch_south} {
  if {![dict exists $pin_sides $side]} {
    fail "no equalizer pin on the $side edge"
  }
}

# committed pin order
set recorded [dict create]
if {[info exists ::env(CHEST_PINS)]} {
  set pins_file $::env(CHEST_PINS)
  set pins_name [file tail $pins_file]
  if {![file isfile $pins_file] || ![file readable $pins_file]} {
    fail "$pins_file cannot be read"
  } else {
    set file [open $pins_file]
    set number 0
    while {[gets $file line] >= 0} {
      incr number
      if {[string match "#*" $line]} continue
      if {![regexp {^(\S+) (west|north|east|south|notch_west|notch_south) (M\d) (-?\d+\.\d{3}) (-?\d+\.\d{3})$} $line -> name side layer x y]} {
        fail "$pins_name line $number is malformed: $line"
      } elseif {[dict exists $recorded $name]} {
        fail "$name is listed twice in $pins_name"
      } else {
        dict set recorded $name [list $side $layer $x $y]
      }
    }
    close $file
    if {![dict size $recorded]} {
      fail "$pins_name lists no pins"
    }
  }
}

# pins against the committed order
if {[dict size $recorded]} {
  # revision B raises the south edge by the band it cedes, so its south pins keep layer and x and
  # move up by exactly that much
  set south_offset 0
  if {[info exists ::env(CHEST_PINS_SOUTH_OFFSET)]} {
    set south_offset $::env(CHEST_PINS_SOUTH_OFFSET)
  }
  if {![string is double -strict $south_offset]} {
    fail "south pin offset $south_offset is not a number"
    set south_offset 0
  }

  set placed [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $recorded $name]} {
      fail "$name is missing from $pins_name"
      continue
    }
    if {[llength [$bterm getBPins]] == 0 || [$bterm getFirstPinPlacementStatus] eq "NONE"} continue
    set bpin [lindex [$bterm getBPins] 0]
    set box [$bpin getBBox]
    set side [side_of $bterm]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    lassign [dict get $recorded $name] wanted_side wanted_layer wanted_x wanted_y
    if {$wanted_side eq "south"} {
      set wanted_y [expr {$wanted_y + $south_offset}]
    }
    if {$side ne $wanted_side} {
      fail "$name on the $side side, $wanted_side in $pins_name"
    }
    if {$layer ne $wanted_layer} {
      fail "$name on $layer, $wanted_layer in $pins_name"
    }
    if {abs($x - $wanted_x) > 0.001 + 1e-6 || abs($y - $wanted_y) > 0.001 + 1e-6} {
      fail [format "%s at %.3f %.3f um, %.3f %.3f in %s" $name $x $y $wanted_x $wanted_y $pins_name]
    }
    dict set placed $name [list $side [expr {$side in {west east notch_west} ? $y : $x}]]
  }
  dict for {name pin} $recorded {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      fail "$name in $pins_name is not a signal pin of the block"
    }
  }

  # order along each side, of the pins that kept their side
  foreach side {west north east south notch_west notch_south} {
    set placed_order {}
    set recorded_order {}
    dict for {name pin} $recorded {
      lassign $pin wanted_side wanted_layer wanted_x wanted_y
      if {$wanted_side ne $side || ![dict exists $placed $name] || [lindex [dict get $placed $name] 0] ne $side} continue
      lappend placed_order [list $name [lindex [dict get $placed $name] 1]]
      lappend recorded_order [list $name [expr {$side in {west east notch_west} ? $wanted_y : $wanted_x}]]
    }
    set placed_order [lmap pin [lsort -real -index 1 $placed_order] {lindex $pin 0}]
    set recorded_order [lmap pin [lsort -real -index 1 $recorded_order] {lindex $pin 0}]
    for {set index 0} {$index < [llength $recorded_order]} {incr index} {
      if {[lindex $placed_order $index] ne [lindex $recorded_order $index]} {
        fail "$side pins out of order from [lindex $placed_order $index], [lindex $recorded_order $index] in $pins_name"
        break
      }
    }
  }
  puts "pins against $pins_name: [dict size $placed] of [dict size $recorded]"
}

# scan chains: the file against the netlist, traced from scan_in to scan_out
set order_file $build/scan_chains.txt
if {[info exists ::env(CHEST_SCAN_ORDER)]} {
  set order_file $::env(CHEST_SCAN_ORDER)
}
set file [open $order_file]
set listed [dict create]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} continue
  if {[regexp {^chain (\d+) } $line -> chain]} {
    dict set listed $chain {}
  } elseif {[string trim $line] ne ""} {
    dict lappend listed $chain [string trim $line]
  }
}
close $file
# the flow may buffer a link or delay it for hold, so a net's loads are followed through buffers,
# delay cells and inverters
proc scan_loads {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $flops $ports]
}

set chained [dict create]
set lengths {}
dict for {chain names} $listed {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set traced {}
  while {$net ne "NULL"} {
    lassign [scan_loads $net] flops ports
    if {[llength $flops] > 1} {
      fail "chain $chain forks after [llength $traced] flops"
      break
    }
    if {[llength $flops] == 0} {
      if {"scan_out\[$chain\]" ni $ports} {
        fail "chain $chain does not reach scan_out\[$chain\]"
      }
      break
    }
    set inst [lindex $flops 0]
    lappend traced [$inst getName]
    if {[llength $traced] > [llength $names]} {
      fail "chain $chain runs past its [llength $names] listed flops"
      break
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {$traced ne $names} {
    fail "chain $chain in the netlist differs from [file tail $order_file] ([llength $traced] against [llength $names] flops)"
  }
  if {[string match *stage1* [lindex $names end]]} {
    fail "chain $chain ends on the synchronizer stage [lindex $names end]"
  }
  foreach name $names {
    dict incr chained $name
  }
  if {$chain < $core_chains} {
    lappend lengths [llength $names]
  }
  puts "chain $chain: [llength $names] flops"
}
if {[dict size $listed] != $core_chains + 1} {
  fail "[dict size $listed] chains, [expr {$core_chains + 1}] expected"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "core chains range from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [dict get [dict merge [dict create [$inst getName] 0] $chained] [$inst getName]] != 1} {
    fail "[$inst getName] is not in exactly one chain"
  }
}

if {[llength $failures]} {
  puts "placed design check: [llength $failures] failures"
  exit 1
}
puts "placed design check: passed"
