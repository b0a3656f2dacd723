source $::env(CHEST_FLOW)/setup.tcl

set database final
if {[info exists ::env(CHEST_DATABASE)]} {
  set database $::env(CHEST_DATABASE)
}
foreach file [list $build/$database.odb $build/$database.spef] {
  if {![file exists $file]} {
    puts "FAIL $file not found"
    exit 1
  }
}
read_db $build/$database.odb

# a deliberate fault for the check to find, when one is given
if {[info exists ::env(CHEST_CLOCK_EDIT)]} {
  source $::env(CHEST_CLOCK_EDIT)
}

# functional constraints on the built tree, extracted wires at both corners
set ::clock_tree_built 1
read_sdc $constraints/chest_func.sdc
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $build/$database.spef
}

# limits: port registers within 30 ps of their clock's mean arrival, srams within 50 ps
set register_limit 30.0
set sram_limit 50.0
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

# registers that take an input port or drive an output port, through logic only
set port_registers {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_name $port] in {clk ring_clk}} continue
  foreach cell [get_fanout -from $port -endpoints_only -flat -only_cells] {
    dict set port_registers [get_full_name $cell] 1
  }
}
foreach port [get_ports -filter "direction == output"] {
  foreach cell [get_fanin -to $port -startpoints_only -flat -only_cells] {
    dict set port_registers [get_full_name $cell] 1
  }
}
puts "port registers: [dict size $port_registers]"
if {[dict size $port_registers] == 0} {
  fail "no port register found"
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# insertion delay and skew of each clock, at each corner
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {clk ring_clk} {
  if {![dict exists $latencies $clock]} {
    fail "$clock reaches no register"
    continue
  }
  foreach corner {ss ff} {
    set all {}
    set at_ports {}
    dict for {pin corners} [dict get $latencies $clock] {
      set time [ps [dict get $corners $corner]]
      lappend all $time
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        lappend at_ports [list $time [get_full_name $pin]]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    dict set means $clock $corner $mean
    puts [format "%s at %s: %d registers, insertion mean %.1f ps, min %.1f, max %.1f, skew %.1f" $clock $corner \
      [llength $all] $mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    if {![llength $at_ports]} {
      fail "$clock has no port register"
      continue
    }
    set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $at_ports {list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]}]] 0]
    set times [lmap entry $at_ports {lindex $entry 0}]
    puts [format "  %d port registers from %.1f to %.1f ps, worst %.1f ps off the mean at %s" [llength $at_ports] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] {*}$worst]
    if {[lindex $worst 0] > $register_limit} {
      fail [format "%s at %s: port register %s is %.1f ps off the mean, over %.0f ps" $clock $corner [lindex $worst 1] [lindex $worst 0] $register_limit]
    }
  }
}

# srams against the mean arrival of their clock's registers
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr srams
  set pin [get_pins "[$inst getName]/clk"]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrival clk]} {
    fail "[get_full_name $pin] is not clocked by clk"
    continue
  }
  foreach corner {ss ff} {
    set time [ps [dict get $arrival clk $corner]]
    set offset [expr {$time - [dict get $means clk $corner]}]
    puts [format "  %s at %s: %.1f ps, %+.1f ps from the register mean" [get_full_name $pin] $corner $time $offset]
    if {abs($offset) > $sram_limit} {
      fail [format "%s at %s is %.1f ps off the register mean, over %.0f ps" [get_full_name $pin] $corner $offset $sram_limit]
    }
  }
}
if {$srams != 13} {
  fail "$srams srams found, 13 expected"
}

if {$failures} {
  puts "clock arrival check: $failures failures"
  exit 1
}
puts "clock arrival check: passed"
