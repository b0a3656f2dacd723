# the capture sram of the first polarization clocked from the root, ahead of the register tree
set block [ord::get_db_block]
set sram [$block findInst {g_capture_ram\[0\].u_ram.u_macro}]
set pin [$sram findITerm clk]
$pin disconnect
$pin connect [$block findNet clk]
