source $::env(CHEST_FLOW)/setup.tcl

# procedures of the released ECO stage: hold and release of wires, route of changed nets, the
# router's check and the open-net check, each of the latter in a session of its own
set stream [open $::env(CHEST_FLOW)/eco.tcl]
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
set ::eco_target eco1
set ::eco_source released

# every route of the stage, here and in the sessions of its repair rounds and open nets, holds
# the patches of the wires that it keeps
set ::env(CHEST_HOLD_PATCHES) 1

read_db $::env(CHEST_ECO1_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $::env(CHEST_FLOW)/read_constraints.tcl
set_propagated_clock [all_clocks]
unset_dont_use $slvt_cells
unset_dont_use $hold_cells
set start_time [clock seconds]

# released cells as they stand, fill aside, each locked while the edit runs
remove_fillers
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus] [$inst isDoNotTouch]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set before [net_pins]
puts "eco1: [dict size $released] released cells locked"

# the routed database keeps no guides, so they are made again with the settings of global routing
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route -congestion_iterations 100
global_route -start_incremental

# registers of the selection by their RTL names, e.g. a_magnitude[8] or take_a
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_pursuit\.u_select\.(\w+(?:\[\d+\])?)\$} $name -> signal]} {
    dict set registers $signal $inst
  }
}

proc sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG)} [$master getName]]}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the register behind a net and the inverters on the way, through buffers and inverters only; the
# register's RTL name, or empty for any other driver
proc net_source {net} {
  set invert 0
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[sequential $inst]} {
      set name [string map {\\ {}} [$inst getName]]
      if {![regexp {^u_pursuit\.u_select\.(\w+(?:\[\d+\])?)\$} $name -> signal]} {
        return {}
      }
      return [list $signal [[$driver getMTerm] getName] $invert]
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return {}
    }
    if {[string match INV* $master]} {
      set invert [expr {!$invert}]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Cones of the level registers' D inputs, back to registers. A cell of a cone is the bit's own when
# its whole fanout lies in that cone; the others (buffers and inverters on magnitude bits and on the
# selects, shared with the comparators and the other bits) are left as they are, and the bit's own
# cells are rewired at their inputs from them
set own [dict create]
set leaves [dict create]
set level_driver [dict create]
for {set bit 0} {$bit < 16} {incr bit} {
  set register [dict get $registers selected_level\[$bit\]]
  set d_pin [$register findITerm D]
  set cone {}
  set nets [list [$d_pin getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "eco1: net [$net getName] in the cone of selected_level\[$bit\] has no driver"
    }
    set inst [$driver getInst]
    if {[sequential $inst] || $inst in $cone} continue
    lappend cone $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set cells {}
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst $cone {
      if {$inst in $cells} continue
      set whole 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach load [[$iterm getNet] getITerms] {
          if {$load eq $iterm} continue
          if {$load ne $d_pin && [$load getInst] ni $cells} {
            set whole 0
          }
        }
      }
      if {$whole} {
        lappend cells $inst
        set grown 1
      }
    }
  }
  dict set own $bit $cells
  dict set level_driver $bit [net_driver [$d_pin getNet]]
  if {[[dict get $level_driver $bit] getInst] ni $cells} {
    error "eco1: the driver of selected_level\[$bit\]'s D input is shared"
  }

  # magnitude bits that the bit's own cells read, each as {pin vector bit inverted net}
  set bit_leaves {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [net_driver [$iterm getNet]]
      if {$driver ne "NULL" && [$driver getInst] in $cells} continue
      set source [net_source [$iterm getNet]]
      if {![llength $source]} {
        error "eco1: [$inst getName]/[[$iterm getMTerm] getName] in the cone of selected_level\[$bit\] reads\
          [[$iterm getNet] getName], which is no buffered register"
      }
      lassign $source signal pin invert
      if {$pin ne "QN"} {
        error "eco1: $signal drives the cone of selected_level\[$bit\] from $pin"
      }
      if {![regexp {^(a|b|untouched)_magnitude\[(\d+)\]$} $signal -> vector index]} continue
      if {$index != $bit + 8} {
        error "eco1: the cone of selected_level\[$bit\] reads $signal"
      }
      lappend bit_leaves [list $iterm $vector $index $invert [$iterm getNet]]
    }
  }
  dict set leaves $bit $bit_leaves
  puts "eco1: selected_level\[$bit\]: [llength $cone] cells in the cone, [llength $cells] its own,\
    [llength $bit_leaves] magnitude pins"
}

# Nets of the magnitude bits in the polarity that each pin reads, as {vector index invert}. A net
# that bit - 2 read is taken over by bit, so that each magnitude net keeps its load; bits 7:6 of the
# magnitude come through new buffers or inverters from the registers' outputs (QN, the inverse)
set magnitude_nets [dict create]
dict for {bit bit_leaves} $leaves {
  foreach leaf $bit_leaves {
    lassign $leaf iterm vector index invert net
    dict set magnitude_nets [list $vector $index $invert] $net
  }
}

set added {}
proc add_cell {master name} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  lappend ::added $inst
  return $inst
}

# a net is named apart from the cell that drives it, since a Verilog module gives both one namespace
proc add_net {name} {
  return [odb::dbNet_create [ord::get_db_block] ${name}_net]
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc register_output {signal} {
  return [[[dict get $::registers $signal] findITerm QN] getNet]
}

proc magnitude_net {vector index invert} {
  set key [list $vector $index $invert]
  if {[dict exists $::magnitude_nets $key]} {
    return [dict get $::magnitude_nets $key]
  }
  set output [register_output ${vector}_magnitude\[$index\]]
  if {$index > 7} {
    if {!$invert} {
      return $output
    }
    foreach load [$output getITerms] {
      if {[string match INV* [[[$load getInst] getMaster] getName]]} {
        set net [[[$load getInst] findITerm Y] getNet]
        dict set ::magnitude_nets $key $net
        return $net
      }
    }
  }
  set name eco1_${vector}_magnitude_${index}[expr {$invert ? "" : "_n"}]
  set inst [add_cell [expr {$invert ? "INVx1_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}] $name]
  set net [add_net $name]
  connect $inst A $output
  connect $inst Y $net
  dict set ::magnitude_nets $key $net
  return $net
}

# each magnitude pin of the cones moves down two bits
set rewired 0
dict for {bit bit_leaves} $leaves {
  foreach leaf $bit_leaves {
    lassign $leaf iterm vector index invert net
    set target [magnitude_net $vector [expr {$index - 2}] $invert]
    $iterm disconnect
    $iterm connect $target
    incr rewired
  }
}

# Saturation of the selected magnitude, selected as the data are (take_a, then take_b, then the
# untouched maximum) and only while final_take loads the level: each register's QN is its value
# inverted, so that a_saturated = a[23] | a[22] = !(QN[23] & QN[22])
set take_a [register_output take_a]
set take_b [register_output take_b]
set final_take [register_output final_take]

set a_taken [add_cell AOI21x1_ASAP7_75t_R eco1_saturated_a]
connect $a_taken A1 [register_output a_magnitude\[23\]]
connect $a_taken A2 [register_output a_magnitude\[22\]]
connect $a_taken B $take_a
connect $a_taken Y [add_net eco1_saturated_a]

set b_taken [add_cell AOI21x1_ASAP7_75t_R eco1_saturated_b]
connect $b_taken A1 [register_output b_magnitude\[23\]]
connect $b_taken A2 [register_output b_magnitude\[22\]]
connect $b_taken B $take_b
connect $b_taken Y [add_net eco1_saturated_b]

set untouched [add_cell NAND2x1_ASAP7_75t_R eco1_saturated_untouched]
connect $untouched A [register_output untouched_magnitude\[23\]]
connect $untouched B [register_output untouched_magnitude\[22\]]
connect $untouched Y [add_net eco1_saturated_untouched]

set not_b [add_cell AO21x1_ASAP7_75t_R eco1_saturated_not_a]
connect $not_b A1 $take_b
connect $not_b A2 [[$untouched findITerm Y] getNet]
connect $not_b B [[$b_taken findITerm Y] getNet]
connect $not_b Y [add_net eco1_saturated_not_a]

set selected [add_cell AOI21x1_ASAP7_75t_R eco1_saturated_selected_n]
connect $selected A1 $take_a
connect $selected A2 [[$not_b findITerm Y] getNet]
connect $selected B [[$a_taken findITerm Y] getNet]
connect $selected Y [add_net eco1_saturated_selected_n]

set saturate [add_cell NOR2x2_ASAP7_75t_R eco1_saturate]
connect $saturate A $final_take
connect $saturate B [[$selected findITerm Y] getNet]
set saturate_net [add_net eco1_saturate]
connect $saturate Y $saturate_net

# the level's D input is its cone's value or 1 while saturating; the cone's last cell drives a net of
# its own into the new OR
for {set bit 0} {$bit < 16} {incr bit} {
  set driver [dict get $level_driver $bit]
  set d_net [$driver getNet]
  set cone_net [add_net eco1_selected_level_$bit]
  $driver disconnect
  $driver connect $cone_net
  incr rewired
  set or [add_cell OR2x2_ASAP7_75t_R eco1_selected_level_$bit]
  connect $or A $cone_net
  connect $or B $saturate_net
  connect $or Y $d_net
}
puts "eco1: $rewired pins rewired, [llength $added] cells added"

# new cells beside the pins that they connect, then on free sites by the legalizer, which moves no
# locked cell
proc place_beside {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [[$other getInst] getPlacementStatus] eq "NONE"} continue
      lassign [$other getAvgXY] ok x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

foreach inst $added {
  place_beside $inst
}
set wanted [dict create]
foreach inst $added {
  dict set wanted [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $added {
  lassign [dict get $wanted [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  puts [format "eco1: %s %s at (%.3f, %.3f), %.3f um from its pins' centre" [$inst getName] \
    [[$inst getMaster] getName] [expr {$placed_x / double($dbu)}] [expr {$placed_y / double($dbu)}] \
    [expr {hypot($placed_x - $x, $placed_y - $y) / $dbu}]]
}
global_connect

# Timing of the touched nets on placement's estimate, every other net on the released extraction: the
# released SPEF is read again without the touched nets, whose pins it no longer matches. Only new
# cells and touched nets may change in the repair
set touched {}
set edited [net_pins]
dict for {name terms} $edited {
  if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
    lappend touched $name
  }
}
set stream [open $build/eco1_touched.nets w]
puts $stream [join $touched \n]
close $stream
exec awk {
  FNR == NR { plain = $0; gsub(/\\/, "", plain); touched[plain] = 1; next }
  /^\*NAME_MAP/ { in_map = 1 }
  /^\*D_NET/ { in_map = 0; name = $2; if (name in index_of) name = index_of[name]; gsub(/\\/, "", name); skip = (name in touched) }
  in_map && /^\*[0-9]+ / { plain = $2; gsub(/\\/, "", plain); index_of[$1] = plain }
  !skip { print }
  skip && /^\*END/ { skip = 0 }
} $build/eco1_touched.nets $::env(CHEST_ECO1_SPEF) > $build/eco1_untouched.spef
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $build/eco1_untouched.spef
}
file delete $build/eco1_untouched.spef
set level_pins [get_pins *u_select.selected_level*/D]
report_to eco1_before_repair.rpt {
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -to $level_pins -format full_clock_expanded
  report_checks -path_delay min -to $level_pins -format full_clock_expanded
}

set touched_nets [dict create]
foreach name $touched {
  dict set touched_nets $name 1
}
set dont_touch_nets {}
foreach net [$block getNets] {
  if {[dict exists $touched_nets [$net getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend dont_touch_nets $net
}
# the level registers stay free, because the resizer puts no buffer before a pin of a dont_touch
# cell (RSZ-3006), and hold buffers go before their D pins; setup is repaired by sizing the new cells
set levels [dict values [dict filter $registers key selected_level*]]
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && $inst ni $levels} {
    $inst setDoNotTouch 1
  }
}
if {[catch {repair_design -slew_margin 5 -cap_margin 5} message]} {
  puts "eco1: electrical repair stopped: $message"
}
if {[catch {repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffering -skip_gate_cloning \
              -skip_buffer_removal} message]} {
  puts "eco1: setup repair stopped: $message"
}
if {[catch {repair_timing -hold -hold_margin 8} message]} {
  puts "eco1: hold repair stopped: $message"
}
foreach net $dont_touch_nets {
  $net setDoNotTouch 0
}
dict for {name record} $released {
  [$block findInst $name] setDoNotTouch [lindex $record 5]
}
detailed_placement
global_connect
set unconnected [unconnected_supplies]
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins on no net, first [lindex $unconnected 0]"
}
check_placement -verbose
report_to eco1_after_repair.rpt {
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -to $level_pins -format full_clock_expanded
  report_checks -path_delay min -to $level_pins -format full_clock_expanded
}

# cells of the edit against the released ones
set added_by_master [dict create]
set new_cells {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name]} {
    dict incr added_by_master [[$inst getMaster] getName]
    lappend new_cells $name
    continue
  }
  lassign [dict get $released $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
set removed {}
dict for {name record} $released {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
set rewired_cells {}
dict for {bit cells} $own {
  foreach inst $cells {
    lappend rewired_cells [$inst getName]
  }
}

# wires of every net whose pins changed go, and the router draws them again
set after [net_pins]
set changed {}
dict for {name terms} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed $name
}
puts "eco1: [llength $changed] nets to route"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco1.rpt

# The incremental route routes a changed net again only when the gcells of its pins change, and
# the global route before it gave no guides to nets with a wire. So a net whose new pin lies in
# the gcell of the pin it lost keeps no guides (_02537_ and _02540_ of the trial on A), and the
# router would drop it without a word. Such nets are routed again by the global router alone,
# and the guides of every other net must stay as they were
proc unguided_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [llength [$net getGuides]]} continue
    lappend found $net
  }
  return $found
}

proc guide_boxes {} {
  set boxes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $guides]} {
      dict set boxes [$net getName] [lsort $guides]
    }
  }
  return $boxes
}

set unguided [unguided_nets]
set reguided [lmap net $unguided {$net getName}]
if {[llength $unguided]} {
  puts "eco1: [llength $unguided] nets to route have no guides after the incremental route: [join $reguided {, }]"
  set kept [guide_boxes]
  foreach net $unguided {
    grt::add_net_to_route $net
  }
  global_route -allow_congestion -congestion_iterations 50
  set now [guide_boxes]
  set changed_guides {}
  dict for {name boxes} $kept {
    if {![dict exists $now $name] || [dict get $now $name] ne $boxes} {
      lappend changed_guides $name
    }
  }
  if {[llength $changed_guides]} {
    error "eco1: the global route of the nets without guides changed the guides of [llength $changed_guides]\
      other nets, first [lindex $changed_guides 0]"
  }
  set unguided [unguided_nets]
  if {[llength $unguided]} {
    error "eco1: [llength $unguided] nets still without guides: [join [lmap net $unguided {$net getName}] {, }]"
  }
  puts "eco1: [llength $reguided] nets given guides by the global router"
}

# Only the nets without a wire are routed, every other net is held as special wiring. A held wire
# on M1 or M2 over a new cell would keep the router from its pins, so such a net is routed again
# on guides along its old wire
set ::bucket_size [expr {5 * $dbu}]
set margin [expr {$dbu * 36 / 1000}]
set ::footprints [dict create]
foreach name $new_cells {
  set box [[$block findInst $name] getBBox]
  set x1 [expr {[$box xMin] - $margin}]
  set y1 [expr {[$box yMin] - $margin}]
  set x2 [expr {[$box xMax] + $margin}]
  set y2 [expr {[$box yMax] + $margin}]
  for {set bx [expr {$x1 / $::bucket_size}]} {$bx <= $x2 / $::bucket_size} {incr bx} {
    for {set by [expr {$y1 / $::bucket_size}]} {$by <= $y2 / $::bucket_size} {incr by} {
      dict lappend ::footprints $bx,$by [list $x1 $y1 $x2 $y2]
    }
  }
}
sta::clear_sta
set ::route_nets 1
set ::held [dict create]
set ::routed {}
set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL" && [over_footprint [$net getWire]]} {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    guides_from_wire $net
    odb::dbWire_destroy [$net getWire]
  }
  if {[$net getWire] ne "NULL"} {
    dict set ::held [$net getName] [hold_net $net]
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend ::routed [$net getName]
    if {![llength [$net getGuides]]} {
      lappend unguided [$net getName]
    }
  }
}
puts "eco1: [llength $::routed] nets to route, [dict size $::held] held"
if {[llength $unguided]} {
  error "eco1: [llength $unguided] nets to route have no guides: [join $unguided {, }]"
}
set route_start [clock seconds]
route_changed eco1_route_drc.rpt
set route_time [expr {[clock seconds] - $route_start}]
set rerouted $::routed

# released cells back to their own status
dict for {name record} $released {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [lindex $record 4]
  }
}
global_connect

# The router's checker around every routed net, with all wires back; the nets of a marker that
# touches a routed net are routed again in a session of their own, at most twice. What remains is
# left to sign-off
set checked $rerouted
set current ""
for {set round 1} {$round <= 3} {incr round} {
  set markers [check_nets $checked $current]
  report_to eco1_check_$round.rpt {
    foreach marker $markers {
      puts [join $marker "  "]
    }
  }
  set fix {}
  foreach marker $markers {
    lassign $marker rule layer x y nets
    set ours 0
    foreach name $nets {
      if {$name in $checked} {
        set ours 1
      }
    }
    if {!$ours} continue
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" && $name ni $fix} {
        lappend fix $name
      }
    }
  }
  puts "eco1: check $round, [llength $markers] markers, [llength $fix] nets of them to route again"
  if {![llength $fix] || $round == 3} break
  if {$current eq ""} {
    set current $build/eco1_routed.odb
    write_db $current
  }
  set nets_file $build/eco1_repair_$round.nets
  set stream [open $nets_file w]
  puts $stream [join $fix \n]
  close $stream
  set next $build/eco1_repair_$round.odb
  file delete $next
  if {[catch {exec env CHEST_REPAIR_DB=$current CHEST_REPAIR_NETS=$nets_file CHEST_REPAIR_OUT=$next \
                CHEST_REPAIR_REPORT=eco1_route_drc_$round openroad -exit -no_init -no_splash \
                -threads $::env(NUM_CORES) $::env(CHEST_FLOW)/eco.tcl > $build/logs/eco1_repair_$round.log \
                2>@1} message] || ![file exists $next]} {
    puts "eco1: round $round not routed (logs/eco1_repair_$round.log), its markers stand"
    break
  }
  foreach name $fix {
    if {$name ni $rerouted} {
      lappend rerouted $name
    }
  }
  set checked $fix
  set current $next
}
if {$current eq ""} {
  set current $build/eco1_routed.odb
  write_db $current
}

# every signal net checked for opens, each open one routed again, with its neighbours the second time
set current [settle_opens $current]
foreach file [glob -nocomplain $build/eco1_opens_*.nets] {
  set stream [open $file]
  set names [split [string trim [read $stream]] \n]
  close $stream
  set log $build/logs/[file rootname [file tail $file]].log
  if {[file exists $log]} {
    set stream [open $log]
    if {[regexp {routed again too: ([^\n]*)} [read $stream] -> neighbours]} {
      lappend names {*}[split $neighbours ", "]
    }
    close $stream
  }
  foreach name $names {
    if {$name ne "" && $name ni $rerouted} {
      lappend rerouted $name
    }
  }
}
file rename -force $current $build/eco2.odb
foreach file [glob -nocomplain $build/eco1_routed.odb $build/eco1_repair_*.odb] {
  file delete $file
}

report_to eco1_edit.rpt {
  puts "start [file normalize $::env(CHEST_ECO1_START)]"
  puts "pins rewired: $rewired"
  puts "cells added: [llength $new_cells]"
  foreach master [lsort [dict keys $added_by_master]] {
    puts "  $master [dict get $added_by_master $master]"
  }
  puts "cells removed: [llength $removed] [join $removed]"
  puts "cells resized: [llength $resized] [join $resized]"
  puts "cells moved: [llength $moved] [join $moved]"
  puts "nets rerouted: [llength $rerouted]"
  puts "nets given guides by the global router: [llength $reguided] [join $reguided]"
  puts "time: [expr {[clock seconds] - $start_time}] s, of it detailed route $route_time s"
}
set stream [open $build/eco1_cells.txt w]
foreach name $new_cells {
  puts $stream "added $name"
}
foreach name $rewired_cells {
  puts $stream "rewired $name"
}
close $stream
set stream [open $build/eco1_rerouted.nets w]
puts $stream [join [lsort $rerouted] \n]
close $stream
