# every correlator group, pursuit lane and rebuild lane registers its own copy of the broadcast it
# receives; flattened, yosys merges such equal registers, and one flop then drove all 32 correlator
# lanes (343 ps late after placement), so these modules stay whole through mapping
foreach module {chest_correlator_group chest_pursuit_lane chest_rebuild_lane} {
  setattr -mod -set keep_hierarchy 1 $module*
}
