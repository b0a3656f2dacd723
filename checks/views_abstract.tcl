set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(CHEST_VIEWS)
set corner $::env(CHEST_VIEW_CORNER)
set tag [string toupper $corner]
set lef $views/chest.lef
if {[info exists ::env(CHEST_VIEW_LEF)]} {
  set lef $::env(CHEST_VIEW_LEF)
}
set liberty $views/chest_$corner.lib
if {[info exists ::env(CHEST_VIEW_LIBERTY)]} {
  set liberty $::env(CHEST_VIEW_LIBERTY)
}
set faults {}

proc fail {message} {
  lappend ::faults $message
  puts "fail: $message"
}

# the block's views as a top reads them
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
read_liberty $liberty
read_verilog $::env(CHEST_TOP)
link_design views_top

set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set master [$db findMaster chest]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
  error "[file tail $lef] holds no block named chest"
}
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
puts [format "abstract: %s, %.3f x %.3f um" [file tail $lef] $width $height]

# supplies: power and ground in the LEF, pg_pins in the model
set cells [get_lib_cells */chest]
if {[llength $cells] != 1} {
  error "[file tail $liberty] holds [llength $cells] cells named chest"
}
set cell [lindex $cells 0]
foreach {name use direction} {VDD POWER power VSS GROUND ground} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
    fail "LEF: $name is no $use pin"
  }
  set port [$cell find_liberty_port $name]
  if {$port eq "NULL" || ![$port is_pwr_gnd] || [sta::liberty_port_direction $port] ne $direction} {
    fail "Liberty: $name is no $direction pg_pin"
  }
}

# signal pins: the same names and directions in both
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
set model_pins {}
foreach port [get_lib_pins [get_full_name $cell]/*] {
  if {[$port is_bus] || [$port is_pwr_gnd]} continue
  dict set model_pins [$port name] [sta::liberty_port_direction $port]
}
dict for {name direction} $lef_pins {
  if {![dict exists $model_pins $name]} {
    fail "$name is in the LEF but not in the model"
  } elseif {[dict get $model_pins $name] ne $direction} {
    fail "$name is $direction in the LEF and [dict get $model_pins $name] in the model"
  }
}
dict for {name direction} $model_pins {
  if {![dict exists $lef_pins $name]} {
    fail "$name is in the model but not in the LEF"
  }
}
puts "signal pins: [dict size $lef_pins] in the LEF, [dict size $model_pins] in the model"

# the L: the die less one free rectangle at its north-east corner, under the obstruction of every
# layer that the block fills; a layer's own obstruction covers no more than 1% of it
proc set_area {region} {
  set area 0.0
  foreach rect [odb::getRectangles $region] {
    set area [expr {$area + double([$rect dx]) * [$rect dy]}]
  }
  return $area
}

set bounds [odb::newSetFromRect 0 0 [$master getWidth] [$master getHeight]]
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {![dict exists $covered $layer]} {
    dict set covered $layer [odb::newSetFromRect 0 0 0 0]
  }
  dict set covered $layer [odb::orSet [dict get $covered $layer] [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
set die_area [expr {double([$master getWidth]) * [$master getHeight]}]
set free [odb::newSetFromRect 0 0 0 0]
dict for {layer region} $covered {
  set open [odb::subtractSet $bounds $region]
  if {[set_area $open] < $die_area / 2} {
    set free [odb::orSet $free $open]
  }
}
set notches [odb::getRectangles $free]
if {[llength $notches] != 1} {
  fail "[llength $notches] free rectangles under the obstruction, where the notch is one"
} else {
  set notch [lindex $notches 0]
  if {[$notch xMax] != [$master getWidth] || [$notch yMax] != [$master getHeight]} {
    fail "the free rectangle is not at the north-east corner"
  }
  set notch_area [expr {double([$notch dx]) * [$notch dy]}]
  set worst 0.0
  dict for {layer region} $covered {
    set open [set_area [odb::subtractSet [odb::newSetFromRect [$notch xMin] [$notch yMin] [$notch xMax] [$notch yMax]] $region]]
    set worst [expr {max($worst, 1 - $open / $notch_area)}]
  }
  puts [format "notch: %.3f %.3f %.3f %.3f um, at most %.3f%% of it obstructed on one of %d layers" \
    {*}[lmap value [list [$notch xMin] [$notch yMin] [$notch xMax] [$notch yMax]] {expr {double($value) / $dbu}}] \
    [expr {100 * $worst}] [dict size $covered]]
  if {$worst > 0.01} {
    fail "a layer's obstruction covers more than 1% of the notch"
  }
}

# floorplan around the block, which sits 20 um in
set margin 20
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 1 1 [expr {$width + 2 * $margin - 1}] [expr {$height + 2 * $margin - 1}]]
set inst [[ord::get_db_block] findInst u_chest]
$inst setLocation [expr {$margin * $dbu}] [expr {$margin * $dbu}]
$inst setPlacementStatus FIRM

# the block's pins in the top
set layer_counts {}
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set box [$iterm getBBox]
  set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
  dict incr layer_counts $layer
  puts [format "pin %s %s %s %.3f %.3f" [$mterm getName] [string tolower [$mterm getIoType]] $layer \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
puts "block pins by layer: $layer_counts"

# a timing path into the block and one out of it, through the model's arcs
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
foreach {description arguments} [list \
  "launch to the block's rx0_tvalid" [list -to [get_pins u_chest/rx0_tvalid]] \
  "the block's eq_valid to capture" [list -through [get_pins u_chest/eq_valid] -to [get_pins capture/D]]] {
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side {*}$arguments]
    if {[llength $ends] != 1} {
      fail "no $side path from $description"
      continue
    }
    report_checks -path_delay $side {*}$arguments -format end
  }
}
report_checks -path_delay max -to [get_pins u_chest/rx0_tvalid] -fields {capacitance slew}

if {[llength $faults]} {
  puts "views abstract check at $corner: [llength $faults] faults"
  exit 1
}
puts "views abstract check at $corner: passed"
