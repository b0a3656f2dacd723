# The ECO 1 stage (flow/eco1.tcl, run unchanged) with the guides of one changed net taken after the
# incremental route, as the incremental router left _02537_ and _02540_ on A, and the session ended
# where the detailed route would start

# reguided: the global router must give the net its guides again. unguided: that global route
# routes nothing. disturbed: it also takes one guide of a net that kept its guides. dropped: the
# net keeps its guides through the incremental route and loses them as the held wires are made
set case $::env(CHEST_GUIDES_CASE)
if {$case ni {reguided unguided disturbed dropped}} {
  error "eco1 guides: CHEST_GUIDES_CASE is reguided, unguided, disturbed or dropped, not $case"
}
set ::fault_net NULL

# a released net whose pins changed and that has guides, the first by name
proc pick_fault_net {} {
  set block [ord::get_db_block]
  foreach name [lsort $::changed] {
    if {![dict exists $::before $name]} continue
    set net [$block findNet $name]
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || ![llength [$net getGuides]]} continue
    return $net
  }
  error "eco1 guides: no changed net has guides after the incremental route"
}

proc take_guides {net {count 0}} {
  set guides [$net getGuides]
  if {$count} {
    set guides [lrange $guides 0 [expr {$count - 1}]]
  }
  foreach guide $guides {
    odb::dbGuide_destroy $guide
  }
  puts "eco1 guides: [llength $guides] guides of [$net getName] taken"
}

rename global_route stage_global_route
proc global_route {args} {
  set case $::env(CHEST_GUIDES_CASE)
  if {"-allow_congestion" in $args && $::fault_net ne "NULL"} {
    if {$case eq "unguided"} {
      puts "eco1 guides: global route of [join $args] left out"
      return
    }
    stage_global_route {*}$args
    if {$case eq "disturbed"} {
      set name [lindex [lsort [dict keys $::kept]] 0]
      take_guides [[ord::get_db_block] findNet $name] 1
    }
    return
  }
  stage_global_route {*}$args
  if {"-end_incremental" in $args} {
    set ::fault_net [pick_fault_net]
    if {$case ne "dropped"} {
      take_guides $::fault_net
    }
  }
}

# the stage clears the timing graph just before it holds the wires of the nets that it keeps
rename sta::clear_sta sta::stage_clear_sta
proc sta::clear_sta {} {
  sta::stage_clear_sta
  if {$::env(CHEST_GUIDES_CASE) eq "dropped" && $::fault_net ne "NULL"} {
    take_guides $::fault_net
  }
}

# The real route would take about 26 GB, so the harness ends the session here: with exit 0 when the
# net got its guides back, and exit 1 in every case that the stage should have stopped before
rename detailed_route stage_detailed_route
proc detailed_route {args} {
  set case $::env(CHEST_GUIDES_CASE)
  set name [expr {$::fault_net eq "NULL" ? "none" : [$::fault_net getName]}]
  if {$case ne "reguided"} {
    puts "eco1 guides: $case: the stage went on to the detailed route"
    exit 1
  }
  if {$::fault_net eq "NULL" || $name ni $::reguided || $name ni $::routed || ![llength [$::fault_net getGuides]]} {
    puts "eco1 guides: FAIL $name is not routed on guides of the global router"
    exit 1
  }
  puts "eco1 guides: PASS $name routed on [llength [$::fault_net getGuides]] guides of the global router,\
    detailed route not run"
  exit 0
}

source $::env(CHEST_FLOW)/eco1.tcl
puts "eco1 guides: $case: the stage ended without its detailed route"
exit 1
