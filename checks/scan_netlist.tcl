read_db $::env(SCAN_DATABASE)

# a deliberate fault for the check to find, when one is given
if {$::env(SCAN_EDIT) ne ""} {
  source $::env(SCAN_EDIT)
}

write_verilog $::env(SCAN_NETLIST)
