# wire parasitics
source $platform/setRC.tcl

# constraints; a name that matches nothing stops the flow
utl::teeStringBegin
read_sdc $constraints/chest_flow.sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp -line {^.*(not found|matched nothing).*$} $sdc_messages unmatched]} {
  error "chest_flow.sdc: $unmatched"
}

# cells the flow never picks: the platform's weak and delay cells, flops without a scan twin, clock
# gates other than the wrapper's and the low-enable scan flops; SLVT waits for timing repair
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */ICG* */SDFL*}]
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells

# the delay cells are freed for hold repair only
set hold_cells [get_lib_cells {*/HB1xp67* */HB2xp67*}]
set_routing_layers -signal M2-M7 -clock M2-M7
