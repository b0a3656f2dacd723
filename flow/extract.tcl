source $::env(CHEST_FLOW)/setup.tcl

# the routed database, or an ECO round's result
set database [expr {[info exists ::env(CHEST_EXTRACT)] ? $::env(CHEST_EXTRACT) : "route"}]
read_db $build/$database.odb

# parasitics of the routed wires for the ECO; this session writes no database, because extraction
# drops the router's patches
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$database.spef
