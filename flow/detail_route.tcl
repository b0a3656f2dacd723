source $::env(CHEST_FLOW)/setup.tcl

read_db $build/global_route.odb
set block [ord::get_db_block]

# fill comes after routing, in the final stage, so that the router sees only the logic cells; with
# 117,651 fill and decap cells in place, routing took 86 minutes and 29 GB
global_connect
set unconnected [unconnected_supplies]
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins on no net, first [lindex $unconnected 0]"
}
check_placement -verbose

set_routing_layers -signal M2-M7 -clock M4-M7
route_lock
set start [clock seconds]
detailed_route \
  -output_drc $build/reports/detail_route_drc.rpt \
  -save_guide_updates \
  -drc_report_iter_step 5 \
  -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"
route_unlock

# no antenna rule in this kit's technology LEF, so this is a record only
check_antennas -report_file $build/reports/detail_route_antennas.rpt

write_db $build/route.odb
