source $::env(CHEST_FLOW)/setup.tcl

read_db $build/place.odb
set block [ord::get_db_block]
source $::env(CHEST_FLOW)/read_constraints.tcl

proc report_to {name body} {
  utl::redirectFileBegin $::build/reports/$name
  uplevel 1 $body
  utl::redirectFileEnd
}

# the platform's clock wire estimate is M3-like, the trunks are routed on M5
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# sram clock pins come off their nets before the tree and are hung on the register tree after it,
# because the builder would give them a macro tree of their own that arrives far ahead of the flops
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm [[$iterm getNet] getName]
  $iterm disconnect
}

# clock trees, on SLVT buffers to keep the insertion delay and its derated share short
# leaves of at most 10 sinks over 20 um: with 20 over 40 the far sinks of a leaf saw 62 ps of slew at TT
set clock_buffers [get_lib_cells {*/BUFx4_ASAP7_75t_SL */BUFx8_ASAP7_75t_SL */BUFx12f_ASAP7_75t_SL */BUFx16f_ASAP7_75t_SL}]
unset_dont_use $clock_buffers
set start [clock seconds]
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 10 \
  -sink_clustering_max_diameter 20 \
  -repair_clock_nets
puts "clock tree: [expr {[clock seconds] - $start}] s"

# each sram gets a leaf buffer of its own, driven by the net that feeds the nearest leaf buffer of clk,
# so that it sits at the depth of the flops around it. The buffer stands halfway between that leaf and
# the sram pin, so that the long wire is shared: placed beside the sram pin, it drew the feeding net up
# to 37 um further, and 48 flops behind that net saw 118.6 ps of slew at TT (revision B, run r13);
# placed beside the leaf, the wire to the pin gave the sram up to 72 ps at SS on placement's estimate,
# and 41 ps halfway
proc tree_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend found $inst
      lappend nets $output
    }
  }
  return $found
}
proc leaf_buffers {net} {
  set leaves {}
  foreach buffer [tree_buffers $net] {
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves $buffer
        break
      }
    }
  }
  return $leaves
}

# the strongest clock buffer, since it drives up to 25 um of wire and the sram's 25 fF clock pin
set sram_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

# a gated net small enough to have no buffer takes the sram as it is
set sram_taps {}
foreach {iterm net_name} $sram_clocks {
  set sram [$iterm getInst]
  set root [$block findNet $net_name]
  set leaves [leaf_buffers $root]
  if {![llength $leaves]} {
    $iterm connect $root
    puts "[$sram getName] clock on $net_name, which has no tree buffer"
    continue
  }
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest ""
  set distance inf
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $leaf
    }
  }
  regsub -all {[^A-Za-z0-9_]} [$sram getName] _ name
  set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_$name"]
  set net [odb::dbNet_create $block "clknet_sram_$name"]
  $net setSigType CLOCK
  set feed [[$nearest findITerm A] getNet]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # the net one buffer level above, for the choice of depth below; none above a clock gate or the root
  set up ""
  set feed_driver [$feed getFirstOutput]
  if {$feed_driver ne "NULL" && [string match BUF* [[[$feed_driver getInst] getMaster] getName]]} {
    set up [[[$feed_driver getInst] findITerm A] getNet]
  }
  lappend sram_taps $sram $buffer $feed $up
  lassign [$nearest getLocation] leaf_x leaf_y
  $buffer setLocation [expr {($leaf_x + $pin_x) / 2}] [expr {($leaf_y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "%s clock from the net of %s, %.1f um away, buffered halfway" [$sram getName] [$nearest getName] \
    [expr {$distance / 1000.0}]]
}

# a register that the builder left on a trunk net (one that also drives tree buffers or clock gates)
# is clocked a level or more ahead of the leaves: in run r15 the core reset synchronizer's first stage
# hung on a trunk buffer of clk_regs and arrived 38.5 ps (revision A) and 33.0 ps (B) ahead of the
# mean, while its second stage sat on a leaf. Each such register moves to the nearest leaf below that
# trunk net if that leaf's buffer is within the leaf diameter above; a farther leaf would take a long
# wire (75 um for the ring reset synchronizer on B in a first try), so the register then gets a leaf
# buffer of its own, the smallest of the tree, beside it. The builder's dummy loads (clkload*, no
# output) and the sram buffers count neither as branches nor as registers.
set trunk_leaf_reach 20000
set trunk_leaf_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
proc live_tree_cell {inst} {
  if {[[$inst getMaster] isBlock]} { return 0 }
  if {[string match clkbuf_sram_* [$inst getName]]} { return 0 }
  set cell [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|CKINV|ICG)} $cell]} { return 0 }
  set output [$inst findITerm [expr {[string match ICG* $cell] ? "GCLK" : "Y"}]]
  expr {$output ne "NULL" && [$output getNet] ne "NULL"}
}
proc is_register {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}
set moved_registers 0
set trunk_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set registers {}
  set branches 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[live_tree_cell $inst]} {
      incr branches
    } elseif {[is_register $inst]} {
      lappend registers $iterm
    }
  }
  if {!$branches || ![llength $registers]} continue
  set leaves [leaf_buffers $net]
  foreach iterm $registers {
    set register [$iterm getInst]
    lassign [$register getLocation] register_x register_y
    set nearest ""
    set distance inf
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      set d [expr {abs($x - $register_x) + abs($y - $register_y)}]
      if {$d < $distance} {
        set distance $d
        set nearest $leaf
      }
    }
    $iterm disconnect
    if {$distance <= $trunk_leaf_reach} {
      set leaf_net [[$nearest findITerm Y] getNet]
      $iterm connect $leaf_net
      incr moved_registers
      puts [format "trunk register %s moved from %s to leaf %s, %.1f um away" [$register getName] [$net getName] \
        [$leaf_net getName] [expr {$distance / 1000.0}]]
    } else {
      regsub -all {[^A-Za-z0-9_]} [$register getName] _ name
      set buffer [odb::dbInst_create $block $trunk_leaf_buffer "clkbuf_trunk_$name"]
      set leaf_net [odb::dbNet_create $block "clknet_trunk_$name"]
      $leaf_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf_net
      $iterm connect $leaf_net
      $buffer setLocation $register_x $register_y
      $buffer setPlacementStatus PLACED
      incr trunk_leaves
      puts [format "trunk register %s on %s given a leaf buffer of its own, the nearest leaf %s" [$register getName] \
        [$net getName] [expr {$nearest eq "" ? "none" : [format "%.1f um away" [expr {$distance / 1000.0}]]}]]
    }
  }
}
puts "trunk registers moved to leaves: $moved_registers, given a leaf buffer of their own: $trunk_leaves"
global_connect

# depth of each sram buffer. Hung at the depth of the leaves, an sram arrives after the registers of
# its lane: its buffer's wire and its 25 fF clock pin made the pursuit lanes' srams 10 to 20 ps later
# than their lanes' registers in runs r16 (revision A) and r16b (B), and on B lane 0's sram ended
# 52.9 ps after the register mean at SS, beyond the 50 ps of the clock arrival check. Each sram whose
# feeding net is driven by a tree buffer is therefore also tried one level higher, on that buffer's
# input net (never above a clock gate), and keeps the depth at which its arrival lies nearer the mean
# of the registers at SS on placement's estimate. One level earlier costs srams no margin that is
# short: in r16b the least setup slack into an sram was 76 ps and out of one 461 ps at SS, while the
# hold slack into one was 8.6 to 29 ps at FF, which an earlier sram clock widens.
set ::clock_tree_built 1
source $::env(CHEST_FLOW)/read_constraints.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
proc sram_offsets {taps} {
  set mean_pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set total 0.0
  dict for {pin corners} $mean_pins { set total [expr {$total + [dict get $corners ss]}] }
  set mean [expr {$total / [dict size $mean_pins]}]
  set offsets {}
  foreach {sram buffer feed up} $taps {
    set pin [get_pins "[$sram getName]/clk"]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend offsets [expr {([dict get $arrival clk ss] - $mean) * 1e12}]
  }
  return $offsets
}
set at_leaf_depth [sram_offsets $sram_taps]
foreach {sram buffer feed up} $sram_taps {
  if {$up eq ""} continue
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $up
}
estimate_parasitics -placement
set one_higher [sram_offsets $sram_taps]
foreach {sram buffer feed up} $sram_taps offset $at_leaf_depth higher $one_higher {
  if {$up eq ""} {
    puts [format "%s sram at leaf depth, %+.1f ps from the register mean at ss; no buffer above its net" [$sram getName] $offset]
  } elseif {abs($higher) < abs($offset)} {
    puts [format "%s sram one level above leaf depth on %s, %+.1f ps from the register mean at ss (%+.1f at leaf depth)" \
      [$sram getName] [$up getName] $higher $offset]
  } else {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    puts [format "%s sram at leaf depth on %s, %+.1f ps from the register mean at ss (%+.1f one level higher)" \
      [$sram getName] [$feed getName] $offset $higher]
  }
}

# latency of each register group, by the gate that it sits behind
estimate_parasitics -placement
proc clock_group {pin} {
  set net [$pin net]
  while {1} {
    set driver ""
    foreach candidate [sta::net_driver_pins $net] { set driver $candidate }
    if {$driver eq ""} { return port }
    set inst [$driver instance]
    set cell [[$inst cell] name]
    if {[string match ICG* $cell]} { return [get_full_name $inst] }
    if {![regexp {^(BUF|INV|CKINV)} $cell]} { return $cell }
    set net [[$inst find_pin A] net]
  }
}
set groups [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    dict lappend groups "$clock [clock_group $pin]" [dict get $corners ss]
  }
}
report_to clock_tree_latency.rpt {
  dict for {group times} $groups {
    puts [format "%-70s %5d sinks  min %.1f mean %.1f max %.1f ps at ss" $group [llength $times] \
      [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}] \
      [expr {[tcl::mathfunc::max {*}$times] * 1e12}]]
  }
  foreach {iterm net_name} $sram_clocks {
    set pin [get_pins "[[$iterm getInst] getName]/clk"]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      puts [format "%-70s sram at %.1f ps at ss" [get_full_name $pin] [expr {[dict get $corners ss] * 1e12}]]
    }
  }
}

write_db $build/clock_tree.odb
