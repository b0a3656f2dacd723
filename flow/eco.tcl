# a net is open when its pins do not all lie on one body of touching shapes: its pins'
# own shapes and its wire's segments and via boxes, joined where two shapes on one layer overlap or
# abut. The router drops a net that has no guides without a word, and the ECO's route left two nets
# of revision A without any wire that way (release check of 1.2): their guides had gone when they
# were held in the first round, and the second round took their wires off over a resized cell.
# So every signal net of the stage's result is checked after its last route.

# a wire's shapes, each a list of boxes {layer x1 y1 x2 y2}: one for a segment, one on each of its
# layers for a via
proc wire_layer_boxes {wire} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend boxes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        continue
      }
      set point [$path_shape cget -point]
      set x [$point x]
      set y [$point y]
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_boxes {}
      foreach box [$via getBoxes] {
        lappend via_boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
      lappend boxes $via_boxes
    }
  }
  return $boxes
}

proc union_root {name node} {
  upvar 1 $name parent
  while {$parent($node) != $node} {
    set parent($node) $parent($parent($node))
    set node $parent($node)
  }
  return $node
}

# the pins of a net that its largest body of shapes does not reach, each {pin x1 y1 x2 y2}, where
# the box is that of the pin's shapes; empty for a net that is whole
proc open_pins {net} {
  set pins {}
  set pin_boxes {}
  set items {}
  foreach iterm [$net getITerms] {
    set node [llength $pins]
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set box {}
    foreach pair [$iterm getGeometries] {
      lassign $pair layer rect
      set shape [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      lappend items [list $node {*}$shape]
      set box [expr {$box eq "" ? [lrange $shape 1 end] : [list [expr {min([lindex $box 0], [lindex $shape 1])}] \
        [expr {min([lindex $box 1], [lindex $shape 2])}] [expr {max([lindex $box 2], [lindex $shape 3])}] \
        [expr {max([lindex $box 3], [lindex $shape 4])}]]}]
    }
    lappend pin_boxes $box
  }
  foreach bterm [$net getBTerms] {
    set node [llength $pins]
    lappend pins [$bterm getName]
    set box {}
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend items [list $node [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    lappend pin_boxes $box
  }
  if {[llength $pins] < 2} {
    return {}
  }
  set node [llength $pins]
  if {[$net getWire] ne "NULL"} {
    foreach shape [wire_layer_boxes [$net getWire]] {
      foreach box $shape {
        lappend items [list $node {*}$box]
      }
      incr node
    }
  }
  array set parent {}
  for {set index 0} {$index < $node} {incr index} {
    set parent($index) $index
  }
  array set by_layer {}
  foreach item $items {
    lappend by_layer([lindex $item 1]) $item
  }
  foreach layer [array names by_layer] {
    set list $by_layer($layer)
    set count [llength $list]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $list $i] a - ax1 ay1 ax2 ay2
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $list $j] b - bx1 by1 bx2 by2
        if {$ax1 > $bx2 || $bx1 > $ax2 || $ay1 > $by2 || $by1 > $ay2} continue
        set ra [union_root parent $a]
        set rb [union_root parent $b]
        if {$ra != $rb} {
          set parent($ra) $rb
        }
      }
    }
  }
  array set size {}
  for {set index 0} {$index < [llength $pins]} {incr index} {
    set root [union_root parent $index]
    incr size($root)
  }
  if {[array size size] == 1} {
    return {}
  }
  set body ""
  foreach root [lsort -integer [array names size]] {
    if {$body eq "" || $size($root) > $size($body)} {
      set body $root
    }
  }
  set open {}
  for {set index 0} {$index < [llength $pins]} {incr index} {
    if {[union_root parent $index] != $body} {
      lappend open [list [lindex $pins $index] {*}[lindex $pin_boxes $index]]
    }
  }
  return $open
}

# the nets, other than those named, with a wire shape within 1 um of a pin that its net's largest
# body does not reach
proc open_neighbours {names} {
  set block [ord::get_db_block]
  set margin [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes {}
  foreach name $names {
    foreach pin [open_pins [$block findNet $name]] {
      lassign $pin - x1 y1 x2 y2
      if {$x1 eq ""} continue
      lappend boxes [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    }
  }
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [$net getName] in $names} continue
    set near 0
    foreach shape [wire_layer_boxes [$net getWire]] {
      foreach layer_box $shape {
        lassign $layer_box - x1 y1 x2 y2
        foreach box $boxes {
          lassign $box bx1 by1 bx2 by2
          if {$x1 <= $bx2 && $bx1 <= $x2 && $y1 <= $by2 && $by1 <= $y2} {
            set near 1
            break
          }
        }
        if {$near} break
      }
      if {$near} break
    }
    if {$near} {
      lappend found [$net getName]
    }
  }
  return $found
}

# the open-net check over every signal net of a database, when the ECO runs this script in a session
# of its own for it, or a check run alone (CHEST_OPENS_EDIT, a script run on the database first,
# gives it a bad input): it writes each open net to CHEST_OPENS_REPORT with the pins that its
# largest body does not reach, ends the report with its count, and stops with an error on any
if {[info exists ::env(CHEST_OPENS_DB)]} {
  set_thread_count $::env(NUM_CORES)
  read_db $::env(CHEST_OPENS_DB)
  if {[info exists ::env(CHEST_OPENS_EDIT)]} {
    source $::env(CHEST_OPENS_EDIT)
  }
  set report $::env(CHEST_OPENS_REPORT)
  file delete $report
  set start [clock seconds]
  set checked 0
  set lines {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr checked
    set pins [open_pins $net]
    if {[llength $pins]} {
      lappend lines "[$net getName] [llength $pins] [join $pins { ; }]"
    }
  }
  set stream [open $report w]
  foreach line $lines {
    puts $stream $line
  }
  puts $stream "checked $checked signal nets, [llength $lines] open"
  close $stream
  puts "eco opens: $checked signal nets checked in [expr {[clock seconds] - $start}] s, [llength $lines] open"
  if {[llength $lines]} {
    error "eco opens: [llength $lines] of $checked signal nets open, first [lindex [lindex $lines 0] 0]"
  }
  exit
}

# the router's checker over boxes of a database, when the ECO runs this script in a session of its
# own for it: run in the ECO's session, the checker kept 12 GB after 17 boxes and made the next route
# read three times the pin groups
if {[info exists ::env(CHEST_CHECK_DB)]} {
  set_thread_count $::env(NUM_CORES)
  read_db $::env(CHEST_CHECK_DB)
  set stream [open $::env(CHEST_CHECK_BOXES)]
  set boxes [split [string trim [read $stream]] \n]
  close $stream
  set index 0
  foreach box $boxes {
    incr index
    set file $::env(CHEST_CHECK_DB).$index.rpt
    file delete $file
    drt::check_drc -box $box -output_file $file
    if {![file exists $file]} {
      error "eco check: the router's checker wrote no report for box $index"
    }
  }
  puts "eco check: [llength $boxes] boxes checked"
  exit
}

# a repair round of the router's markers, when the ECO runs this script in a session of its own for
# it: in the ECO's session, after its first route, the router found none of the pins of the nets to
# route in their guides, whether drawn along their old wires or by the global router (DRT-0215 and
# DRT-0218 on revision B, run r15); the same nets on the same database routed in a new session.
# The session takes the procedures of this script, the database CHEST_REPAIR_DB and the nets listed
# in CHEST_REPAIR_NETS, and writes CHEST_REPAIR_OUT, or exits with an error and writes nothing
if {[info exists ::env(CHEST_REPAIR_DB)]} {
  set stream [open [info script]]
  set text [read $stream]
  close $stream
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {[info complete $command]} {
      if {[regexp {^proc } $command]} {
        eval $command
      }
      set command ""
    }
  }
  source $::env(CHEST_FLOW)/setup.tcl
  set_thread_count $::env(NUM_CORES)
  read_db $::env(CHEST_REPAIR_DB)
  set block [ord::get_db_block]
  set ::route_nets 1
  set ::held [dict create]
  set ::routed {}
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4-M7 0.20
  set stream [open $::env(CHEST_REPAIR_NETS)]
  set fix [split [string trim [read $stream]] \n]
  close $stream
  set report $::env(CHEST_REPAIR_REPORT)
  # open nets (CHEST_REPAIR_GUIDES=global) go on the global router's guides at once, since an open
  # net's wire may be partial or none, and with CHEST_REPAIR_NEIGHBOURS=1 the nets beside their
  # open pins are routed again with them
  set guides [expr {[info exists ::env(CHEST_REPAIR_GUIDES)] ? $::env(CHEST_REPAIR_GUIDES) : "wire"}]
  if {[info exists ::env(CHEST_REPAIR_NEIGHBOURS)] && $::env(CHEST_REPAIR_NEIGHBOURS)} {
    set neighbours [open_neighbours $fix]
    puts "eco repair: [llength $neighbours] nets beside the open pins routed again too: [join $neighbours {, }]"
    lappend fix {*}$neighbours
  }
  # guides from the net's own wire, also for a net that the ECO has just routed: the guides that
  # the router kept of such nets missed their pins (DRT-0215, DRT-0218 on revision B, run r14)
  if {$guides eq "wire"} {
    set stopped [route_again $fix wire $report.rpt]
  } else {
    set stopped "global guides asked for"
  }
  if {$stopped ne ""} {
    puts "eco repair: on guides along the old wires: $stopped"
    set stopped [route_again $fix global ${report}_global.rpt]
  }
  if {$stopped ne ""} {
    error "eco repair: on guides of the global router: $stopped"
  }
  write_db $::env(CHEST_REPAIR_OUT)
  puts "eco repair: [llength $fix] nets routed"
  exit
}

source $::env(CHEST_FLOW)/setup.tcl

# the first round repairs the routed database, the second round the first one's result
set eco_source [expr {[info exists ::env(CHEST_ECO_SOURCE)] ? $::env(CHEST_ECO_SOURCE) : "route"}]
set eco_target [expr {[info exists ::env(CHEST_ECO_TARGET)] ? $::env(CHEST_ECO_TARGET) : "eco"}]

read_db $build/$eco_source.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(CHEST_FLOW)/read_constraints.tcl
set_propagated_clock [all_clocks]
unset_dont_use $slvt_cells
unset_dont_use $hold_cells

proc report_to {name body} {
  utl::redirectFileBegin $::build/reports/$name
  uplevel 1 $body
  utl::redirectFileEnd
}

# open nets of a database, as a dictionary of each open net's name and its report line, from the
# check in a session of its own; a check that stops without its report's last line stops the stage
proc open_nets {database report} {
  file delete $report
  set failed [catch {exec env CHEST_OPENS_DB=$database CHEST_OPENS_REPORT=$report openroad -exit -no_init \
                       -no_splash -threads $::env(NUM_CORES) $::env(CHEST_FLOW)/eco.tcl \
                       > [file rootname $report].log 2>@1} message]
  if {![file exists $report]} {
    error "eco: the open-net check wrote no report ([file rootname $report].log): $message"
  }
  set stream [open $report]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  if {![regexp {^checked (\d+) signal nets, (\d+) open$} [lindex $lines end] -> checked count] ||
      $count != [llength $lines] - 1 || ($count > 0) != $failed} {
    error "eco: the open-net check's report $report does not end as it must: [lindex $lines end]"
  }
  set opens [dict create]
  foreach line [lrange $lines 0 end-1] {
    if {![regexp {^(\S+) (\d+) } $line -> name pins]} {
      error "eco: unread line in the open-net check: $line"
    }
    dict set opens $name $line
  }
  puts "eco: open-net check of $checked signal nets, $count open"
  return $opens
}

# every signal net of the result is checked for opens; an open net is routed again on the global
# router's guides with every other net held, then once more with the nets beside its open pins
# released too, and a net still open stops the stage
proc settle_opens {current} {
  set build $::build
  set eco_target $::eco_target
  set opens_round 0
  while 1 {
    incr opens_round
    set opens [open_nets $current $build/reports/${eco_target}_opens_$opens_round.rpt]
    if {![dict size $opens]} break
    dict for {name line} $opens {
      puts "eco: open $line"
    }
    if {$opens_round == 3} {
      error "eco: [dict size $opens] nets still open after two routes of their own: [join [dict keys $opens] {, }]"
    }
    set nets_file $build/${eco_target}_opens_$opens_round.nets
    set stream [open $nets_file w]
    puts $stream [join [dict keys $opens] \n]
    close $stream
    set after $build/${eco_target}_opens_$opens_round.odb
    file delete $after
    set start [clock seconds]
    if {[catch {exec env CHEST_REPAIR_DB=$current CHEST_REPAIR_NETS=$nets_file CHEST_REPAIR_OUT=$after \
                  CHEST_REPAIR_REPORT=${eco_target}_route_drc_opens_$opens_round CHEST_REPAIR_GUIDES=global \
                  CHEST_REPAIR_NEIGHBOURS=[expr {$opens_round == 2}] openroad -exit -no_init -no_splash \
                  -threads $::env(NUM_CORES) $::env(CHEST_FLOW)/eco.tcl \
                  > $build/logs/${eco_target}_opens_$opens_round.log 2>@1} message] || ![file exists $after]} {
      error "eco: the route of [dict size $opens] open nets stopped ($build/logs/${eco_target}_opens_$opens_round.log):\
        $message"
    }
    puts "eco: [dict size $opens] open nets routed again in [expr {[clock seconds] - $start}] s"
    if {$current ne "$build/$::eco_source.odb"} {
      file delete $current
    }
    set current $after
  }
  return $current
}

# parasitics of the routed wires at both corners, extracted in a session of their own
foreach corner {ss ff} {
  read_spef -corner $corner $build/$eco_source.spef
}
report_to ${eco_target}_before.rpt {
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
}

# every port that switches needs a buffer of its own, which placement inserts; the clock ports have
# their tree's root
proc unbuffered_ports {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}
set unbuffered [unbuffered_ports]
puts "eco: [llength $unbuffered] ports without a buffer"
report_to ${eco_target}_ports.rpt {
  puts "ports without a buffer: [llength $unbuffered]"
  puts [join $unbuffered \n]
}

# Leaf buffers of the clock whose registers see more clock slew than sign-off's limit of 60 ps
# (stated at TT, judged here at SS): in run r15 the tree builder left a leaf of pursuit lane 1's gated
# clock in revision B 32 um east of its 12 registers, beyond an SRAM, and its wire gave them up to
# 64.6 ps at TT (66.0 ps at SS). Each such leaf moves to the centre of its registers, and its nets
# are routed again. Clock gates' own clock pins are not registers and are not judged. The tree
# builder's dummy loads (clkload*, a buffer or inverter whose output drives nothing) on such a leaf
# move with it: in run r16 one hung on a far leaf of B, and the leaf was taken for a trunk and left
set clock_slew_limit 60.0
set leaf_dummies [dict create]
proc dummy_load {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(BUF|INV|CKINV)} [$master getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
  }
  return 1
}
proc slow_clock_leaves {limit} {
  set leaves [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[get_property $pin slew_max_rise] <= $limit && [get_property $pin slew_max_fall] <= $limit} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver NULL
    set loads {}
    set dummies {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      if {[dummy_load [$iterm getInst]]} {
        lappend dummies [$iterm getInst]
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(BUF|ICG)} [$master getName]]} {
        set driver NULL
        break
      }
      lappend loads $iterm
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      puts "eco: clock pin [get_full_name $pin] over $limit ps on net [$net getName], which is not a leaf"
      continue
    }
    dict set leaves [$driver getName] $loads
    dict set ::leaf_dummies [$driver getName] $dummies
  }
  return $leaves
}
set slow_leaves [slow_clock_leaves $clock_slew_limit]
puts "eco: [dict size $slow_leaves] clock leaves with a register over $clock_slew_limit ps of slew"

# nothing to repair leaves the routed database as it is
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set electrical [string trim [utl::teeStringEnd]]
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && $electrical eq "" &&
    ![dict size $slow_leaves]} {
  puts "eco: no violation, the routed database stands once the open-net check has passed"
  set result [settle_opens $build/$eco_source.odb]
  if {$result eq "$build/$eco_source.odb"} {
    file copy -force $result $build/$eco_target.odb
  } else {
    file rename -force $result $build/$eco_target.odb
  }
  exit
}

# pin positions before the edits, to find the nets that must be routed again
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

remove_fillers
set before [net_pins]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# each slow leaf to the centre of its registers' clock pins; the legalizer places it
set moved [dict create]
dict for {name loads} $slow_leaves {
  set inst [$block findInst $name]
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    incr sum_x $x
    incr sum_y $y
  }
  set master [$inst getMaster]
  set x [expr {$sum_x / [llength $loads] - [$master getWidth] / 2}]
  set y [expr {$sum_y / [llength $loads] - [$master getHeight] / 2}]
  puts [format "eco: clock leaf %s from (%.2f, %.2f) to the centre of its %d registers (%.2f, %.2f)" $name \
    {*}[lmap v [$inst getLocation] {expr {$v / 1000.0}}] [llength $loads] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set moved $name 1
  foreach dummy [dict get $leaf_dummies $name] {
    puts [format "eco: dummy load %s of %s moved with it from (%.2f, %.2f)" [$dummy getName] $name \
      {*}[lmap v [$dummy getLocation] {expr {$v / 1000.0}}]]
    $dummy setLocation $x $y
    $dummy setPlacementStatus PLACED
    dict set moved [$dummy getName] 1
  }
}

# the routed database keeps no guides, so they are made again with the settings of global routing
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route -congestion_iterations 100
global_route -start_incremental

# pins over the slew limit on the extracted wires
proc slow_inputs {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set report [string trim [utl::teeStringEnd]]
  set pins {}
  foreach line [split $report \n] {
    set line [string trim $line]
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    } elseif {![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+|)$} $line]} {
      error "eco: unparsed line of the slew report: $line"
    }
  }
  return $pins
}

proc larger_master {master} {
  if {![regexp {^(.*)x([0-9]+)(_ASAP7_.*)$} [$master getName] -> cell drive flavour]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {![regexp {^(.*)x([0-9]+)(_ASAP7_.*)$} [$candidate getName] -> other size tail]} continue
      if {$other ne $cell || $tail ne $flavour || $size <= $drive} continue
      if {$best eq "" || $size < $best_drive} {
        set best $candidate
        set best_drive $size
      }
    }
  }
  return $best
}

# the driver of each such pin goes to the next larger drive of its own cell and flavour
proc size_slow_drivers {} {
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set pins [slow_inputs]
    if {![llength $pins]} break
    set sized 0
    foreach name $pins {
      set iterm [$block findITerm [string map {\\ ""} $name]]
      if {$iterm eq "NULL" || $iterm eq ""} {
        error "eco: slew report names $name, which the database does not hold"
      }
      set driver $iterm
      if {![$iterm isOutputSignal]} {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set driver $other
          }
        }
      }
      if {$driver eq ""} continue
      set inst [$driver getInst]
      set master [larger_master [$inst getMaster]]
      if {$master eq ""} continue
      puts "eco: [$inst getName] from [[$inst getMaster] getName] to [$master getName] for $name"
      $inst swapMaster $master
      incr sized
    }
    if {!$sized} break
  }
  set left [llength [slow_inputs]]
  puts "eco: $left pins over the slew limit on the extracted wires after sizing"
}

# slew and capacitance, setup, then hold, on the extracted wires; setup by sizing and threshold
# voltage only, since the resizer's buffer trees along global routes fail on nets that the router
# has drawn (RSZ-0074, and a crash without global routes)
if {[catch {repair_design -slew_margin 5 -cap_margin 5} message]} {
  puts "eco: electrical repair stopped: $message"
}

# repair_design judges slew on its own wire estimate, not on the extracted wires (EST-0027), and
# left run r21's B with one input at 322.1 ps against the 320 ps limit, so the drivers that the
# extracted wires still show over the limit are sized up
size_slow_drivers
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal
repair_timing -hold -hold_margin 8 -max_buffer_percent 5

# only new and resized cells may move: the rest are locked while the legalizer runs, so that their
# wires stay valid
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  if {[dict exists $moved $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $locked] cells held in place"

# footprints of the new and resized cells, in buckets of about 5 um
set bucket_size [expr {5 * [[$block getTech] getDbUnitsPerMicron]}]
set footprint_margin [expr {[[$block getTech] getDbUnitsPerMicron] * 36 / 1000}]
set footprints [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] &&
      ![dict exists $moved $name]} continue
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $footprint_margin}]
  set y1 [expr {[$box yMin] - $footprint_margin}]
  set x2 [expr {[$box xMax] + $footprint_margin}]
  set y2 [expr {[$box yMax] + $footprint_margin}]
  for {set bx [expr {$x1 / $bucket_size}]} {$bx <= $x2 / $bucket_size} {incr bx} {
    for {set by [expr {$y1 / $bucket_size}]} {$by <= $y2 / $bucket_size} {incr by} {
      dict lappend footprints $bx,$by [list $x1 $y1 $x2 $y2]
    }
  }
}

check_placement -verbose

# wires of every net whose pins changed or moved go, and the router draws them again
set after [net_pins]
set rerouted 0
dict for {name terms} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $build/reports/congestion_$eco_target.rpt

# the router can stop on a pin without an access point (DRT-1231), on a net that was not touched:
# that net's wires go too, and the router runs again
proc unrouted_pin_net {text} {
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    return NULL
  }
  set slash [string last / $pin]
  set inst_name [string range $pin 0 [expr {$slash - 1}]]
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# the router takes only the nets that have lost their wires (CHEST_ECO_ROUTE=nets, the default):
# every other routed net is held as special wiring, which the router keeps clear of and leaves alone,
# and gets its own wire back afterwards
proc hold_box {swire layer x1 y1 x2 y2} {
  # the router reads a special box as a path along its even side (DRT-0102 when both are odd), so a
  # box odd both ways goes in as two that overlap by all but one unit
  if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
    odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 - 1}] $y2 STRIPE
    odb::dbSBox_create $swire $layer [expr {$x1 + 1}] $y1 $x2 $y2 STRIPE
  } else {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
  }
}

# special wiring gets only the layer's spacing, so the clock's wider rule is drawn into its shapes
proc rule_margin {rule layer} {
  if {$rule eq "NULL" || [$layer getType] ne "ROUTING"} {
    return 0
  }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    return 0
  }
  return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
}

# Patches of a wire (RECT in DEF), each {layer x1 y1 x2 y2}. A patch is stored as four offsets
# from the last point before it, on that point's layer, and no Tcl command decodes it, so the
# opcodes are read here as the database's own decoder reads them
proc wire_point {wire index} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set x ""
  set y ""
  set layer ""
  while {$x eq "" || $y eq "" || $layer eq ""} {
    if {$index < 0} {
      error "eco: no point before a patch of net [[$wire getNet] getName]"
    }
    set opcode [$wire getOpcode $index]
    set data [$wire getData $index]
    switch [expr {$opcode & 0x1f}] {
      0 - 1 {
        if {$layer eq ""} {
          set layer [odb::dbTechLayer_getTechLayer $tech $data]
        }
      }
      2 {
        set index $data
        continue
      }
      4 {
        if {$x eq ""} {
          set x $data
        }
      }
      5 {
        if {$y eq ""} {
          set y $data
        }
      }
      7 - 8 {
        if {$layer eq ""} {
          set via [expr {($opcode & 0x1f) == 7 ? [odb::dbVia_getVia $block $data] : [odb::dbTechVia_getTechVia $tech $data]}]
          set layer [expr {$opcode & 0x80 ? [$via getTopLayer] : [$via getBottomLayer]}]
        }
      }
    }
    incr index -1
  }
  return [list $x $y $layer]
}

proc wire_patches {wire} {
  set patches {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) != 14} continue
    for {set operand 1} {$operand <= 3} {incr operand} {
      if {$index + $operand >= $length || ([$wire getOpcode [expr {$index + $operand}]] & 0x1f) != 11} {
        error "eco: a patch of net [[$wire getNet] getName] lacks its offsets"
      }
    }
    lassign [wire_point $wire [expr {$index - 1}]] x y layer
    lassign [lmap operand {0 1 2 3} {$wire getData [expr {$index + $operand}]}] dx1 dy1 dx2 dy2
    lappend patches [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    incr index 3
  }
  return $patches
}

proc hold_net {net} {
  set wire [$net getWire]
  set rule [$net getNonDefaultRule]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        set layer [$shape getTechLayer]
        set margin [rule_margin $rule $layer]
        hold_box $swire $layer [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
          [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]
        continue
      }
      set point [$path_shape cget -point]
      set x [$point x]
      set y [$point y]
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y STRIPE
      if {$rule eq "NULL"} continue
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        set margin [rule_margin $rule $layer]
        if {!$margin} continue
        hold_box $swire $layer [expr {[$box xMin] + $x - $margin}] [expr {[$box yMin] + $y - $margin}] \
          [expr {[$box xMax] + $x + $margin}] [expr {[$box yMax] + $y + $margin}]
      }
    }
  }
  # With CHEST_HOLD_PATCHES set, the wire's patches are held too. The path iterator above skips
  # them, and run r21's B on ECO 1 left corner spacing markers against patches that the router
  # could not see
  if {[info exists ::env(CHEST_HOLD_PATCHES)] && $::env(CHEST_HOLD_PATCHES)} {
    foreach patch [wire_patches $wire] {
      lassign $patch layer x1 y1 x2 y2
      set margin [rule_margin $rule $layer]
      hold_box $swire $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] \
        [expr {$y2 + $margin}]
    }
  }
  # the router rewrites every wire that is attached, stops on the stored access points of pins that
  # it skips (DRT-0300) and on a special net's guides (DRT-0218)
  $wire detach
  foreach iterm [$net getITerms] {
    $iterm clearPrefAccessPoints
  }
  $net clearGuides
  $net setSpecial
  return $wire
}

# a held wire on M1 or M2 over a new or resized cell would keep the router from its pins
proc over_footprint {wire} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {[[$via getBottomLayer] getName] ni {M1 M2}} continue
      } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
        continue
      }
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      for {set bx [expr {$x1 / $::bucket_size}]} {$bx <= $x2 / $::bucket_size} {incr bx} {
        for {set by [expr {$y1 / $::bucket_size}]} {$by <= $y2 / $::bucket_size} {incr by} {
          if {![dict exists $::footprints $bx,$by]} continue
          foreach box [dict get $::footprints $bx,$by] {
            lassign $box fx1 fy1 fx2 fy2
            if {$x1 < $fx2 && $x2 > $fx1 && $y1 < $fy2 && $y2 > $fy1} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}

# guides along a net's own wire, one gcell around each shape, on both layers of each via
proc guides_from_wire {net} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set origin_x [lindex $xs 0]
  set origin_y [lindex $ys 0]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  set guides [dict create]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set x1 [expr {$origin_x + ([$shape xMin] - $origin_x) / $step_x * $step_x}]
      set y1 [expr {$origin_y + ([$shape yMin] - $origin_y) / $step_y * $step_y}]
      set x2 [expr {$origin_x + (([$shape xMax] - $origin_x) / $step_x + 1) * $step_x}]
      set y2 [expr {$origin_y + (([$shape yMax] - $origin_y) / $step_y + 1) * $step_y}]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      foreach layer $layers {
        dict set guides [list [$layer getName] $x1 $y1 $x2 $y2] $layer
      }
    }
  }
  dict for {key layer} $guides {
    lassign $key name x1 y1 x2 y2
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
  }
}

proc release_net {net wire} {
  $net destroySWires
  $net clearSpecial
  $wire attach $net
}

set eco_route [expr {[info exists ::env(CHEST_ECO_ROUTE)] ? $::env(CHEST_ECO_ROUTE) : "nets"}]
if {$eco_route ni {nets die}} {
  error "eco: CHEST_ECO_ROUTE is nets or die, not $eco_route"
}
set route_nets [expr {$eco_route eq "nets"}]
set held [dict create]
if {$route_nets} {
  # timing is done with, and its graph and parasitics make room for the router
  sta::clear_sta
  set start [clock seconds]
  set routed {}
  set unguided {}
  set uncovered 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    # a net held in an earlier round lost its guides then, and the global router draws none for a
    # net with a wire: such a net gets its guides from its old wire before the wire goes
    if {[$net getWire] ne "NULL" && [over_footprint [$net getWire]]} {
      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
      }
      guides_from_wire $net
      odb::dbWire_destroy [$net getWire]
      incr uncovered
    }
    if {[$net getWire] ne "NULL"} {
      dict set held [$net getName] [hold_net $net]
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend routed [$net getName]
      if {![llength [$net getGuides]]} {
        lappend unguided [$net getName]
      }
    }
  }
  puts "eco: [llength $routed] nets to route, $uncovered of them over a new or resized cell,\
    [dict size $held] held as special wiring in [expr {[clock seconds] - $start}] s"
  # the router leaves a net without guides alone; the open-net check after the last route finds it
  if {[llength $unguided]} {
    puts "eco: [llength $unguided] nets to route have no guides: [join $unguided {, }]"
  }
}

# the router lock is for whole-die routes, whose 26 GB two routers cannot share; a route that stops
# on a pin without an access point (DRT-1231) loses that net's wires too, and runs again. With soft
# set, a route that stops for another reason gives back the held wires and returns the router's
# message; otherwise it stops the stage. An empty answer is a route that ended
proc route_changed {report {soft 0}} {
  if {!$::route_nets} {
    route_lock
  }
  set start [clock seconds]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $::build/reports/$report \
        -save_guide_updates \
        -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    set net [unrouted_pin_net $output]
    if {$net eq "NULL" || $attempt == 5} {
      if {!$::route_nets} {
        route_unlock
      }
      if {!$soft} {
        error "eco: detailed route stopped: $message"
      }
      dict for {name wire} $::held {
        release_net [[ord::get_db_block] findNet $name] $wire
      }
      set ::held [dict create]
      return "detailed route stopped: $message"
    }
    puts "eco: detailed route stopped on a pin of [$net getName], whose wires go too"
    if {[dict exists $::held [$net getName]]} {
      set wire [dict get $::held [$net getName]]
      release_net $net $wire
      odb::dbWire_destroy $wire
      dict unset ::held [$net getName]
      lappend ::routed [$net getName]
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {!$::route_nets} {
    route_unlock
  } else {
    puts "eco: detailed route of [llength $::routed] nets in [expr {[clock seconds] - $start}] s"
    dict for {name wire} $::held {
      release_net [[ord::get_db_block] findNet $name] $wire
    }
    set ::held [dict create]
  }
  return ""
}
route_changed ${eco_target}_route_drc.rpt
if {$route_nets} {
  report_to ${eco_target}_nets.rpt {
    puts [join [lsort $routed] \n]
  }
}

# The router judges held wires by the special-wiring rules only: run r13 left corner spacing and
# end-of-line keep-out markers between rerouted nets and held ones, which its own report did not
# show. So its checker runs again around every rerouted net once all wires are back as they were;
# the nets of each marker lose their wires and are routed once more, on guides drawn from their old
# wires, with every other net held. Markers that remain after the last round are listed, and
# sign-off judges them.

# boxes of a wire's shapes, in database units
proc wire_shapes {wire} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

# markers of the router's checker around the named nets, each as {rule layer x y nets}
proc check_nets {names {source ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin $dbu
  set die [$block getDieArea]
  # the checker's time and memory follow the area that it reads (the whole die took 8 minutes and
  # 39 GB, a box of 36 um2 8 s and 1.7 GB): so the die is cut into squares of 50 um, and each square
  # is checked over the bounding box of the nets' shapes in it, 1 um wider on every side
  set cell [expr {50 * $dbu}]
  set cells [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    foreach box [wire_shapes [$net getWire]] {
      lassign $box x1 y1 x2 y2
      for {set cx [expr {$x1 / $cell}]} {$cx <= $x2 / $cell} {incr cx} {
        for {set cy [expr {$y1 / $cell}]} {$cy <= $y2 / $cell} {incr cy} {
          set bx1 [expr {max($x1, $cx * $cell)}]
          set by1 [expr {max($y1, $cy * $cell)}]
          set bx2 [expr {min($x2, ($cx + 1) * $cell)}]
          set by2 [expr {min($y2, ($cy + 1) * $cell)}]
          if {[dict exists $cells $cx,$cy]} {
            lassign [dict get $cells $cx,$cy] ux1 uy1 ux2 uy2
            set bx1 [expr {min($bx1, $ux1)}]
            set by1 [expr {min($by1, $uy1)}]
            set bx2 [expr {max($bx2, $ux2)}]
            set by2 [expr {max($by2, $uy2)}]
          }
          dict set cells $cx,$cy [list $bx1 $by1 $bx2 $by2]
        }
      }
    }
  }
  set boxes {}
  dict for {key box} $cells {
    lassign $box x1 y1 x2 y2
    lappend boxes [list [expr {max([$die xMin], $x1 - $margin)}] [expr {max([$die yMin], $y1 - $margin)}] \
      [expr {min([$die xMax], $x2 + $margin)}] [expr {min([$die yMax], $y2 + $margin)}]]
  }
  set markers {}
  set start [clock seconds]
  set database $::build/${::eco_target}_check.odb
  foreach file [glob -nocomplain $database*] {
    file delete $file
  }
  if {![llength $boxes]} {
    return {}
  }
  if {$source eq ""} {
    write_db $database
  } else {
    file copy -force $source $database
  }
  set stream [open $database.boxes w]
  puts $stream [join $boxes \n]
  close $stream
  if {[catch {exec env CHEST_CHECK_DB=$database CHEST_CHECK_BOXES=$database.boxes openroad -exit -no_init \
                -no_splash -threads $::env(NUM_CORES) $::env(CHEST_FLOW)/eco.tcl \
                > $::build/logs/${::eco_target}_check.log 2>@1} message]} {
    error "eco: the router's check stopped: $message"
  }
  for {set index 1} {$index <= [llength $boxes]} {incr index} {
    set file $database.$index.rpt
    set stream [open $file]
    set rule ""
    set nets {}
    foreach line [split [read $stream] \n] {
      if {[regexp {^violation type: (.*)$} $line -> rule]} {
        set nets {}
      } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
        # names keep their escapes, as the database has them
        foreach source [split [string trim $sources] " "] {
          if {[regexp {^net:(.*)$} $source -> name]} {
            lappend nets $name
          }
        }
      } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                   $line -> x1 y1 x2 y2 layer]} {
        lappend markers [list $rule $layer [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $nets]
      } elseif {[string trim $line] ne ""} {
        close $stream
        error "eco: unread line in the router's check: $line"
      }
    }
    close $stream
  }
  foreach file [glob -nocomplain $database*] {
    file delete $file
  }
  puts "eco: router's check of [llength $names] nets in [llength $boxes] boxes, [llength $markers] markers,\
    [expr {[clock seconds] - $start}] s"
  return $markers
}

# every other routed net held as special wiring, for a route of the nets in routed
proc hold_all {} {
  set ::held [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    dict set ::held [$net getName] [hold_net $net]
  }
}

# the nets in fix lose their wires and are routed again, every other net held, on guides drawn
# along their old wires (wire) or by the global router (global); the router's message is returned
# if it stopped, else nothing
proc route_again {fix guides report} {
  set block [ord::get_db_block]
  foreach name $fix {
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    if {$guides eq "wire"} {
      guides_from_wire $net
    } else {
      grt::add_net_to_route $net
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {$guides ne "wire"} {
    global_route -allow_congestion -congestion_iterations 50
  }
  set ::routed $fix
  hold_all
  return [route_changed $report 1]
}

# Each round runs in a session of its own, on the database that the last round wrote: in this
# session, after its own route, the router found no pin of the nets in their guides (revision B, run
# r15). A round that cannot route leaves the database before it, whose markers sign-off judges
if {$route_nets} {
  set touched $routed
  set current ""
  for {set round 1} {$round <= 3} {incr round} {
    set markers [check_nets $touched $current]
    set fix {}
    foreach marker $markers {
      lassign $marker rule layer x y nets
      set ours 0
      foreach name $nets {
        if {$name in $touched} {
          set ours 1
        }
      }
      if {!$ours} continue
      foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        if {$name ni $fix} {
          lappend fix $name
        }
      }
    }
    report_to ${eco_target}_check_$round.rpt {
      foreach marker $markers {
        puts [join $marker "  "]
      }
    }
    if {![llength $fix]} break
    if {$round == 3} {
      puts "eco: [llength $markers] markers remain after the last round"
      break
    }
    puts "eco: round $round, [llength $fix] nets of [llength $markers] markers routed again"
    set before $current
    if {$before eq ""} {
      global_connect
      set before $build/${eco_target}_before_repair.odb
      write_db $before
    }
    set nets_file $build/${eco_target}_repair_$round.nets
    set stream [open $nets_file w]
    puts $stream [join $fix \n]
    close $stream
    set after $build/${eco_target}_repair_$round.odb
    file delete $after
    set start [clock seconds]
    if {[catch {exec env CHEST_REPAIR_DB=$before CHEST_REPAIR_NETS=$nets_file CHEST_REPAIR_OUT=$after \
                  CHEST_REPAIR_REPORT=${eco_target}_route_drc_$round openroad -exit -no_init -no_splash \
                  -threads $::env(NUM_CORES) $::env(CHEST_FLOW)/eco.tcl > $build/logs/${eco_target}_repair_$round.log \
                  2>@1} message] || ![file exists $after]} {
      puts "eco: round $round not routed ($build/logs/${eco_target}_repair_$round.log), the database before it\
        stands with [llength $markers] markers"
      report_to ${eco_target}_check_$round.rpt {
        foreach marker $markers {
          puts [join $marker "  "]
        }
        puts "not repaired: see logs/${eco_target}_repair_$round.log"
      }
      break
    }
    puts "eco: round $round routed in [expr {[clock seconds] - $start}] s"
    if {$current ne ""} {
      file delete $current
    }
    set current $after
    # markers of the next round can only be on the wires just drawn
    set touched $fix
  }
  foreach file [glob -nocomplain $build/${eco_target}_before_repair.odb] {
    file delete $file
  }
}

# the last round's database is the stage's result; without rounds the session's own is
if {!$route_nets || $current eq ""} {
  global_connect
  set unconnected [unconnected_supplies]
  if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins on no net, first [lindex $unconnected 0]"
  }
  check_placement -verbose
  set current $build/${eco_target}_routed.odb
  write_db $current
}

set current [settle_opens $current]
file rename -force $current $build/$eco_target.odb
