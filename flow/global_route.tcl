source $::env(CHEST_FLOW)/setup.tcl

read_db $build/cts.odb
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

# routing resources; M2 loses most to pin access and the rails' vias
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

set start [clock seconds]
global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion.rpt -verbose
puts "global route: [expr {[clock seconds] - $start}] s"

# repair with global route parasitics, and route again what moved
estimate_parasitics -global_routing
report_to global_route_before_repair.rpt {
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
}
# the nets that a repair changes are routed again only after it, and came back longer than the
# repair had estimated (run r11 lost 85 ps of setup that way), so the repair runs again on the new
# routes until they hold
# the setup repair of revision B's second round stopped with signal 11 (run r14, the same at each
# start); the flow then runs this stage again with CHEST_GR_LATER_SIZING=1, and the rounds after the
# first repair setup by sizing alone. Without it, nothing changes
set later_sizing [expr {[info exists ::env(CHEST_GR_LATER_SIZING)] && $::env(CHEST_GR_LATER_SIZING)}]
set start [clock seconds]
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental

  # extracted wires gave up to 2% more slew than these estimates (run r06), hence the margin. The
  # incremental route can leave a net that a repair rebuffered with pins that its route misses
  # (GRT-0304, then EST-0026), and the next round's electrical repair stopped on it (RSZ-0074, run
  # r19, B's third round, a pursuit multiplier net with 10 of its 11 pins unreached), so it falls back
  # on placement's estimate as the setup and hold repairs do. Routing every net again at each round's
  # end instead (a trial on r19's B) left B's rounds at -124.0, -51.6 and -39.2 ps of setup, since each
  # repair then met routes that had all moved, and taking a pin off and back did not route such a net
  # again
  if {[catch {repair_design -slew_margin 10 -cap_margin 10} message]} {
    if {![string match *RSZ-0074* $message]} {
      error $message
    }
    puts "electrical repair stopped: $message; it repairs on placement's wire estimate"
    estimate_parasitics -placement
    repair_design -slew_margin 10 -cap_margin 10
    estimate_parasitics -global_routing
  }

  # a net that the repair itself has just buffered has no global route yet, and rebuffering it again
  # stops the repair (RSZ-0074, seen on revision B); the repair then goes on by sizing alone. In run
  # r17 sizing alone stopped on it too, on B's second round, at a net of the pursuit multiplier whose
  # incremental route covered one of its four pins (GRT-0304); the round then repairs on placement's
  # wire estimate, which builds no tree from the global routes, and the check on the new routes at
  # the round's end decides as before
  set on_placement 0
  if {$round > 1 && $later_sizing} {
    set failed [catch {repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffering -skip_gate_cloning} message]
  } elseif {[catch {repair_timing -setup -setup_margin 5 -repair_tns 100} message]} {
    puts "setup repair stopped: $message"
    set failed [catch {repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffering -skip_gate_cloning} message]
  } else {
    set failed 0
  }
  if {$failed} {
    if {![string match *RSZ-0074* $message]} {
      error $message
    }
    puts "setup repair by sizing stopped: $message; the round repairs on placement's wire estimate"
    estimate_parasitics -placement
    set on_placement 1
    repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_gate_cloning
  }
  if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 30} message]} {
    if {$on_placement || ![string match *RSZ-0074* $message]} {
      error $message
    }
    puts "hold repair stopped: $message; it repairs on placement's wire estimate"
    estimate_parasitics -placement
    repair_timing -hold -hold_margin 10 -max_buffer_percent 30
  }
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

  estimate_parasitics -global_routing
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "repair round %d: setup %.1f ps, hold %.1f ps on the new routes" $round [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  if {$setup >= 0 && $hold >= 0} break
}
puts "repair: [expr {[clock seconds] - $start}] s"

set unconnected [unconnected_supplies]
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins on no net, first [lindex $unconnected 0]"
}
check_placement -verbose

# no antenna rule in this kit's technology LEF, so this is a record only
check_antennas -report_file $build/reports/global_route_antennas.rpt

estimate_parasitics -global_routing
report_to global_route_timing.rpt {
  puts "setup at ss"
  report_checks -path_delay max -scenes ss -format slack_only
  puts "hold at ff"
  report_checks -path_delay min -scenes ff -format slack_only
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout}
  report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1
}

write_db $build/global_route.odb
