source $::env(CHEST_FLOW)/setup.tcl

read_db $build/pdn.odb
source $::env(CHEST_FLOW)/read_constraints.tcl

# every endpoint constrained before any time is spent on placement
utl::teeStringBegin
check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set unclean [utl::teeStringEnd]
if {[string trim $unclean] ne ""} {
  error "check_setup is not clean"
}

# global placement
set start [clock seconds]
global_placement -timing_driven -density 0.60
puts "global placement: [expr {[clock seconds] - $start}] s"

write_db $build/global.odb
