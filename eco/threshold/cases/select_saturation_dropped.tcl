# bit 5 of the level without its saturation: the OR reads its cone's value on both inputs
set block [ord::get_db_block]
set level_or [$block findInst eco1_selected_level_5]
set cone_net [[$level_or findITerm A] getNet]
[$level_or findITerm B] disconnect
[$level_or findITerm B] connect $cone_net
