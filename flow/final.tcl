source $::env(CHEST_FLOW)/setup.tcl

read_db $build/eco2.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(CHEST_FLOW)/read_constraints.tcl
set_propagated_clock [all_clocks]

proc report_to {name body} {
  utl::redirectFileBegin $::build/reports/$name
  uplevel 1 $body
  utl::redirectFileEnd
}

# fill after routing, plain fill of each threshold flavor for its implant; no decap, since a decap's
# metal could come too close to a routed wire
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# database, DEF and netlist first, since extraction drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# extracted timing for the run record; sign-off extracts again on its own
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/final.spef
}
report_to final_timing.rpt {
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

# cell counts and threshold voltage mix, fill and taps aside
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match DECAP* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
report_to final_cells.rpt {
  puts "placed cells without taps and fill: $cells"
  puts [format "SLVT cells: %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
  report_design_area
}
