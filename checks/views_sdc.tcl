# tclsh checks/views_sdc.tcl SDC...
# each file must stand alone: SDC commands with numbers and object queries only, no sourced file,
# procedure, variable or absolute path

set commands {
  current_design set_units create_clock create_generated_clock group_path set_clock_groups
  set_clock_latency set_clock_uncertainty set_clock_transition set_propagated_clock set_clock_sense
  set_sense set_clock_gating_check set_ideal_latency set_ideal_network set_ideal_transition
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_max_time_borrow set_data_check set_case_analysis set_logic_zero set_logic_one set_logic_dc
  set_disable_timing set_load set_driving_cell set_drive set_input_transition set_fanout_load
  set_port_fanout_number set_resistance set_timing_derate set_max_transition set_max_capacitance
  set_min_capacitance set_max_fanout set_max_area set_min_pulse_width set_operating_conditions
  set_wire_load_model set_wire_load_mode set_wire_load_min_block_size set_wire_load_selection_group
  set_voltage set_hierarchy_separator
}
set queries {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs
  all_inputs all_outputs all_clocks all_registers current_design list
}

proc check_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set faults {}
  set count 0
  set command ""
  set first 0
  set number 0
  foreach line [split $text "\n"] {
    incr number
    if {$command eq ""} {
      set first $number
    }
    append command $line "\n"
    if {![info complete $command] || [regexp {\\\n$} $command]} continue
    set body [string trim $command]
    set command ""
    if {$body eq "" || [string index $body 0] eq "#"} continue
    incr count
    foreach fault [check_command $body] {
      lappend faults "$path:$first: $fault"
    }
  }
  if {[string trim $command] ne ""} {
    lappend faults "$path:$first: command does not end"
  }
  if {!$count} {
    lappend faults "$path: no command"
  }
  return $faults
}

# words outside braces must be plain: the command first, queries in brackets
proc check_command {body} {
  set faults {}
  regexp {^\S+} $body word
  if {$word ni $::commands} {
    lappend faults "$word is no SDC command"
  }
  if {[regexp {(^|[\s\{\["])[/~]} $body]} {
    lappend faults "absolute path"
  }
  set depth 0
  set length [string length $body]
  for {set index 0} {$index < $length} {incr index} {
    set char [string index $body $index]
    if {$char eq "\\"} {
      incr index
    } elseif {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
    } elseif {$depth == 0 && $char eq "\$"} {
      lappend faults "variable [string range $body $index [expr {$index + 15}]]"
    } elseif {$depth == 0 && $char eq "\["} {
      regexp -start [expr {$index + 1}] {\A\s*(\S+)} $body -> query
      set query [string trimright $query "\]"]
      if {$query ni $::queries} {
        lappend faults "$query is no object query"
      }
    }
  }
  return $faults
}

if {![llength $argv]} {
  puts stderr "usage: views_sdc.tcl SDC..."
  exit 2
}
set failed 0
foreach path $argv {
  set faults [check_file $path]
  foreach fault $faults {
    puts $fault
  }
  if {[llength $faults]} {
    puts "$path: [llength $faults] faults, not stand-alone"
    set failed 1
  } else {
    puts "$path: stand-alone"
  }
}
exit $failed
