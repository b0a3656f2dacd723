set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(CHEST_VIEWS)
set build $::env(CHEST_BUILD)

# the netlist with fill, taps and supplies, read on the cells' LEFs alone
suppress_message ORD 2011
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeram7_64x28 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
read_verilog $views/chest_physical.v
link_design chest
set block [ord::get_db_block]

# every component of the routed design, physical-only cells among them
set file [open $build/final.def]
while {[gets $file line] >= 0} {
  if {[regexp {^COMPONENTS (\d+) ;} $line -> placed]} break
}
close $file
if {![info exists placed]} {
  error "final.def has no COMPONENTS"
}
set counts {}
set unpowered {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match DECAP* [$master getName]]} {
    set type DECAP
  }
  dict incr counts $type
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unpowered [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
set total [llength [$block getInsts]]
puts "chest_physical.v: $total instances, final.def: $placed components"
dict for {type count} $counts {
  puts "  $type: $count"
}

set faults {}
if {$total != $placed} {
  lappend faults "$total instances in the netlist, $placed components in the layout"
}
foreach type {CORE_SPACER CORE_WELLTAP} {
  if {![dict exists $counts $type]} {
    lappend faults "no $type cell"
  }
}
if {[llength $unpowered]} {
  lappend faults "[llength $unpowered] supply pins on no net, [lindex $unpowered 0] first"
}
foreach fault $faults {
  puts "fail: $fault"
}
if {[llength $faults]} {
  puts "views netlist check: failed"
  exit 1
}
puts "views netlist check: passed"
