source $::env(CHEST_FLOW)/setup.tcl

read_db $build/clock_tree.odb
set block [ord::get_db_block]

# port budgets count from the registers' mean arrival once the tree is built
set ::clock_tree_built 1
source $::env(CHEST_FLOW)/read_constraints.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

proc report_to {name body} {
  utl::redirectFileBegin $::build/reports/$name
  uplevel 1 $body
  utl::redirectFileEnd
}

estimate_parasitics -placement
report_to cts_before_repair.rpt {
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
}

# setup, then hold at both corners; scan_en is free here, so shift paths are held too
set start [clock seconds]
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
puts "repair: [expr {[clock seconds] - $start}] s"

global_connect
set unconnected [unconnected_supplies]
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins on no net, first [lindex $unconnected 0]"
}
detailed_placement
source $::env(CHEST_FLOW)/mirror.tcl
mirror_cells
check_placement -verbose
estimate_parasitics -placement

report_to cts_timing.rpt {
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

write_db $build/cts.odb
