# write_timing_model writes the supplies as plain input pins; this turns them into pg_pin groups
# on a voltage_map at the library's nominal voltage, and ties every signal pin to them.
# tclsh flow/liberty_supplies.tcl MODEL OUTPUT

if {[llength $argv] != 2} {
  puts stderr "usage: liberty_supplies.tcl MODEL OUTPUT"
  exit 2
}
lassign $argv model output
set supplies {VDD primary_power VSS primary_ground}
set power VDD
set ground VSS

set file [open $model]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file

set voltages {}
set cells 0
set depth 0
set skip_to -1
set found {}
set result {}
foreach line $lines {
  set before $depth
  incr depth [regexp -all {\{} $line]
  incr depth [expr {-[regexp -all {\}} $line]}]

  # the old supply pins are dropped, group and all
  if {$skip_to >= 0} {
    if {$depth <= $skip_to} {
      set skip_to -1
    }
    continue
  }
  if {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{} $line -> name] && [dict exists $supplies $name]} {
    dict incr found $name
    if {$depth > $before} {
      set skip_to $before
    }
    continue
  }

  lappend result $line
  if {[regexp {^(\s*)nom_voltage\s*:\s*([-+0-9.eE]+)\s*;} $line -> indent voltage]} {
    lappend voltages $voltage
    lappend result "${indent}voltage_map ($power, $voltage);"
    lappend result "${indent}voltage_map ($ground, 0.0);"
  } elseif {[regexp {^(\s*)cell\s*\(} $line -> indent]} {
    incr cells
    foreach {name type} $supplies {
      lappend result "$indent  pg_pin (\"$name\") \{"
      lappend result "$indent    voltage_name : \"$name\";"
      lappend result "$indent    pg_type : $type;"
      lappend result "$indent  \}"
    }
  } elseif {[regexp {^(\s*)pin\s*\(} $line -> indent]} {
    lappend result "$indent  related_power_pin : \"$power\";"
    lappend result "$indent  related_ground_pin : \"$ground\";"
  }
}

# a model that does not look as expected stops the flow
set faults {}
if {$depth != 0} {
  lappend faults "braces do not balance ($depth open)"
}
if {[llength $voltages] != 1} {
  lappend faults "[llength $voltages] nom_voltage lines, where one is expected"
}
if {$cells != 1} {
  lappend faults "$cells cells, where one is expected"
}
dict for {name count} $found {
  if {$count > 1} {
    lappend faults "$count pins named $name"
  }
}
if {[llength $faults]} {
  puts stderr "[file tail $model]: [join $faults {; }]"
  exit 1
}

set file [open $output w]
puts $file [join $result "\n"]
close $file
puts "[file tail $output]: pg_pins [dict keys $supplies] at [lindex $voltages 0] V, replacing [llength [dict keys $found]] plain supply pins"
