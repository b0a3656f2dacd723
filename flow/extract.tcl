source $::env(CHEST_FLOW)/setup.tcl

read_db $build/route.odb

# parasitics of the routed wires for the ECO; this session writes no database, because extraction
# drops the router's patches
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
