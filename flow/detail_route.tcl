source $::env(CHEST_FLOW)/setup.tcl

read_db $build/global_route.odb
set block [ord::get_db_block]

# fill goes in before the router, so that no cell is added beside a routed wire
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
set unconnected [unconnected_supplies]
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins on no net, first [lindex $unconnected 0]"
}
check_placement -verbose

set start [clock seconds]
detailed_route \
  -output_drc $build/reports/detail_route_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -save_guide_updates \
  -drc_report_iter_step 5 \
  -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"

# no antenna rule in this kit's technology LEF, so this is a record only
check_antennas -report_file $build/reports/detail_route_antennas.rpt

write_db $build/route.odb
