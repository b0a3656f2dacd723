# The ECO's repair procedures (flow/eco.tcl) on a small routed design: six nets lose their wires and
# are routed again with every other net held, on guides along their old wires (CHEST_TEST_MODE=wire)
# or from the global router (global). With bad, the nets get guides that cover only their pins' own
# gcells on M1, which the router cannot join (DRT-0218): the route must come back with the router's
# message and every held wire back in place; bad_then_global then routes them on the global
# router's guides in the same session, as the ECO does after such a stop. Every route must leave no
# open net, and with open the open-net check must find the one net whose wire is taken off
set stream [open $::env(CHEST_ECO_TCL)]
set text [read $stream]
close $stream
set command ""
set procs 0
foreach line [split $text \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[regexp {^proc } $command]} {
      eval $command
      incr procs
    }
    set command ""
  }
}
foreach name {route_again route_changed hold_all hold_net release_net guides_from_wire open_pins} {
  if {[info procs $name] eq ""} {
    error "eco repair test: $::env(CHEST_ECO_TCL) has no proc $name"
  }
}
set_thread_count 2
read_db $::env(CHEST_TEST_DB)
set block [ord::get_db_block]
set ::build $::env(CHEST_TEST_OUT)
file mkdir $::build/reports
set ::route_nets 1
set ::held [dict create]
set ::routed {}
set_routing_layers -signal M2-M7 -clock M4-M7

# six signal nets of three pins or more
set fix {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
  if {[llength [$net getITerms]] < 3} continue
  lappend fix [$net getName]
  if {[llength $fix] == 6} break
}
if {[llength $fix] != 6} {
  error "eco repair test: [llength $fix] nets to route, not 6"
}
proc wired {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}
set wires_before [wired]

# signal nets whose pins the wire does not join
proc open_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [open_pins $net]]} {
      lappend found [$net getName]
    }
  }
  return $found
}

set mode $::env(CHEST_TEST_MODE)
if {$mode eq "open"} {
  set opens [open_nets]
  if {[llength $opens]} {
    error "eco repair test: [llength $opens] nets open as routed: $opens"
  }
  set name [lindex $fix 0]
  odb::dbWire_destroy [[$block findNet $name] getWire]
  set opens [open_nets]
  puts "eco repair test: open nets once $name lost its wire: $opens"
  if {$opens ne [list $name]} {
    error "eco repair test: the open-net check found '$opens', not $name"
  }
  puts "eco repair test: PASS open"
  exit
}
if {$mode in {bad bad_then_global}} {
  set gcell [lindex [[$block getGCellGrid] getGridX] 1]
  set m1 [[ord::get_db_tech] findLayer M1]
  foreach name $fix {
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    odb::dbWire_destroy [$net getWire]
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      set gx [expr {$x / $gcell * $gcell}]
      set gy [expr {$y / $gcell * $gcell}]
      odb::dbGuide_create $net $m1 $m1 [odb::new_Rect $gx $gy [expr {$gx + $gcell}] [expr {$gy + $gcell}]] 0
    }
  }
  set ::routed $fix
  hold_all
  set stopped [route_changed test_bad.rpt 1]
  puts "eco repair test: guides on the pins' gcells: stopped '$stopped'"
  if {![string match "*DRT-0218*" $stopped]} {
    error "eco repair test: the route on disjoint guides did not stop on DRT-0218"
  }
  set special 0
  foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      incr special
    }
  }
  if {$special || [wired] != $wires_before - 6} {
    error "eco repair test: after the stop, $special signal nets still held, [wired] wired nets of $wires_before"
  }
  if {$mode eq "bad"} {
    puts "eco repair test: PASS bad"
    exit
  }
  set stopped [route_again $fix global test_global.rpt]
} else {
  set stopped [route_again $fix $mode test_$mode.rpt]
}
if {$stopped ne ""} {
  error "eco repair test: the route stopped: $stopped"
}
foreach name $fix {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "eco repair test: $name has no wire after the route"
  }
}
if {[wired] != $wires_before} {
  error "eco repair test: [wired] wired nets after the route, $wires_before before"
}
set opens [open_nets]
if {[llength $opens]} {
  error "eco repair test: [llength $opens] nets open after the route: $opens"
}
set report $::build/check_$mode.rpt
drt::check_drc -output_file $report
if {![file exists $report]} {
  error "eco repair test: the router's checker wrote no report"
}
set stream [open $report]
set markers [regexp -all {violation type} [read $stream]]
close $stream
if {$markers} {
  error "eco repair test: $markers markers after the route"
}
puts "eco repair test: PASS $mode"
