source $::env(CHEST_FLOW)/setup.tcl

read_db $build/stitch.odb
set block [ord::get_db_block]

source $::env(CHEST_FLOW)/read_constraints.tcl

proc report_to {name body} {
  utl::redirectFileBegin $::build/reports/$name
  uplevel 1 $body
  utl::redirectFileEnd
}

# a buffer at every port that switches, by the port; the scan ports are connected only at stitching
buffer_ports -inputs -outputs

# electrical repair, then setup repair with SLVT allowed
estimate_parasitics -placement
set start [clock seconds]
repair_design
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 10 -repair_tns 100
puts "repair: [expr {[clock seconds] - $start}] s"

# legal placement, and supplies for the cells added since the grid was built
global_connect
set unconnected [unconnected_supplies]
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins on no net, first [lindex $unconnected 0]"
}
detailed_placement
source $::env(CHEST_FLOW)/mirror.tcl
mirror_cells
check_placement -verbose

# timing at both corners; clocks are still ideal, so hold is reported here and repaired after the tree
estimate_parasitics -placement
report_to place_timing.rpt {
  puts "setup at ss"
  report_checks -path_delay max -scenes ss -format slack_only
  puts "hold at ff"
  report_checks -path_delay min -scenes ff -format slack_only
  puts "worst and total over both corners"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout}
  report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1
}

# every endpoint must be constrained
utl::teeStringBegin
check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set unconstrained [utl::teeStringEnd]
report_to place_check_setup.rpt {
  puts $unconstrained
}
if {[string trim $unconstrained] ne ""} {
  error "check_setup is not clean, see $build/reports/place_check_setup.rpt"
}

# cell counts and threshold voltage mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
report_to place_cells.rpt {
  puts "placed cells without taps: $cells"
  puts [format "SLVT cells: %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
  report_design_area
}

write_db $build/place.odb
write_def $build/place.def
