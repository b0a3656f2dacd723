source $::env(CHEST_FLOW)/setup.tcl

read_db $build/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# every flop must be a plain DFFHQN, the only kind with a scan twin (SDFH, same drive, same output)
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDF)} $master] && ![regexp {^DFFHQNx[123]_} $master]} {
    error "[$inst getName] is a $master, which has no scan twin"
  }
}

# scan inputs are tied low until the chains are stitched after global placement
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_tie]
set tie_net [odb::dbNet_create $block scan_tie]
[$tie findITerm L] connect $tie_net
set scan_enable [[$block findBTerm scan_en] getNet]

# scan_replace crashes on asap7, so each flop is rebuilt under its own name
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$flavor] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $tie_net
  incr swapped
}
puts "scan flops: $swapped"

write_db $build/scan.odb
