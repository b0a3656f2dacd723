# every correlator group, pursuit lane and rebuild lane registers its own copy of the broadcast it
# receives; flattened, yosys merges such equal registers, and one flop then drove all 32 correlator
# lanes (343 ps late after placement), so these modules stay whole through mapping
foreach module {chest_correlator_group chest_pursuit_lane chest_rebuild_lane} {
  setattr -mod -set keep_hierarchy 1 $module*
}

# abc recovers area on every path up to the slowest one that it maps; flat, the pursuit's multiplier
# sums were relaxed into ripple carries of about 1.05 ns at SS, and mapped alone they take 0.93 ns
foreach module {chest_multiply chest_magnitude} {
  setattr -mod -set keep_hierarchy 1 $module*
}
