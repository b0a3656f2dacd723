set build $::env(CHEST_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set constraints $::env(CHEST_CONSTRAINTS)
set view $::env(CHEST_VIEW)
set_thread_count $::env(NUM_CORES)
set views $build/views
file mkdir $views

if {$view ni {layout ss tt ff} && ![regexp {^(func|shift)_(ss|tt|ff)$} $view]} {
  error "CHEST_VIEW: $view is none of layout, ss, tt, ff and MODE_CORNER of func or shift at ss, tt or ff"
}
read_db $build/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# the die less its notches, the hard blockages on its edge, in microns
proc outline_rects {} {
  set outline [odb::newSetFromRect [$::die xMin] [$::die yMin] [$::die xMax] [$::die yMax]]
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft]} continue
    if {[$box xMin] > [$::die xMin] && [$box yMin] > [$::die yMin] && [$box xMax] < [$::die xMax] && [$box yMax] < [$::die yMax]} continue
    set outline [odb::subtractSet $outline [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  lmap rect [odb::getRectangles $outline] {
    lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {microns $value}
  }
}

# each obstruction over the whole die becomes one over the outline
proc obstruct_outline {lef} {
  set whole [lmap value [list [$::die xMin] [$::die yMin] [$::die xMax] [$::die yMax]] {microns $value}]
  set rects [outline_rects]
  set lines {}
  set in_obs 0
  foreach line [split [string trimright [read_text $lef] "\n"] "\n"] {
    if {$line eq "  OBS"} {
      set in_obs 1
    } elseif {$line eq "  END"} {
      set in_obs 0
    }
    if {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
        && [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value)}}] eq $whole} {
      foreach rect $rects {
        lappend lines [format "%sRECT  %.10g %.10g %.10g %.10g ;" $indent {*}$rect]
      }
    } else {
      lappend lines $line
    }
  }
  write_text $lef "[join $lines \n]\n"
}

# write_abstract_lef keeps the database's coordinates and sizes the macro from (0, 0), which is
# wrong for revision B, whose die starts 8.10 um up. The macro is moved to start at its die's
# corner, and FOREIGN gives the offset of the GDS, which keeps the database's coordinates.
proc move_to_die_corner {lef} {
  set x0 [$::die xMin]
  set y0 [$::die yMin]
  set shift {{value origin} {format %.10g [microns [expr {round($value * $::dbu) - $origin}]]}}
  set lines {}
  foreach line [split [string trimright [read_text $lef] "\n"] "\n"] {
    if {[regexp {^\s*(POLYGON|ORIGIN)\M} $line]} {
      error "[file tail $lef]: $line is not handled"
    }
    if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> indent left bottom right top]} {
      set line [format "%sRECT  %s %s %s %s ;" $indent [apply $shift $left $x0] [apply $shift $bottom $y0] \
        [apply $shift $right $x0] [apply $shift $top $y0]]
    } elseif {[regexp {^(\s*)SIZE\s} $line -> indent]} {
      set line [format "%sSIZE %.10g BY %.10g ;" $indent [microns [$::die dx]] [microns [$::die dy]]]
    } elseif {[regexp {^(\s*)FOREIGN\s+(\S+)} $line -> indent name]} {
      set line [format "%sFOREIGN %s %.10g %.10g ;" $indent $name [microns [expr {-$x0}]] [microns [expr {-$y0}]]]
    }
    lappend lines $line
  }
  write_text $lef "[join $lines \n]\n"
}

set srams {fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeram7_64x28 fakeram7_256x32}

# cell views of one corner, the clock gates without their conditional clock arc, as sign-off reads them
source $::env(CHEST_FLOW)/clock_gates.tcl

proc read_corner {corner} {
  set tag [string toupper $corner]
  set cell_libraries $::platform/lib/NLDM
  set copies $::build/views_raw/liberty_$::view
  file mkdir $copies
  foreach flavor {LVT RVT SLVT} {
    read_liberty -corner $corner $cell_libraries/asap7sc7p5t_AO_${flavor}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $cell_libraries/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $cell_libraries/asap7sc7p5t_OA_${flavor}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $cell_libraries/asap7sc7p5t_SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz
    set sequential asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
    unconditional_gates $cell_libraries/$sequential $copies/$sequential
    read_liberty -corner $corner $copies/$sequential
  }
  foreach macro $::srams {
    read_liberty -corner $corner $cell_libraries/$macro.lib
  }
}

# constraints; a name that matches nothing stops the view
proc read_constraints {path} {
  utl::teeStringBegin
  set failed [catch {read_sdc $path} message]
  set messages [utl::teeStringEnd]
  if {$failed} {
    error "[file tail $path]: $message"
  }
  if {[regexp -line {^.*(not found|matched nothing).*$} $messages unmatched]} {
    error "[file tail $path]: $unmatched"
  }
}

suppress_message STA 1212
suppress_message STA 1111

# abstract and netlists
if {$view eq "layout"} {
  set abstract $build/views_raw/chest.lef
  file mkdir [file dirname $abstract]
  write_abstract_lef -bloat_occupied_layers $abstract
  obstruct_outline $abstract
  move_to_die_corner $abstract

  # fill, decap, taps and other physical-only cells stay out of the timing netlist
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach type {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_FEEDTHROUGH ENDCAP*} {
        if {[string match $type [$master getType]]} {
          lappend physical [$master getName]
          break
        }
      }
    }
  }
  write_verilog -remove_cells $physical $views/chest.v
  write_verilog -include_pwr_gnd $views/chest_physical.v
  exit
}

# stand-alone constraints of one mode at one corner, written by OpenSTA from the mode's file on the
# routed tree, with that corner alone loaded as in sign-off's session of the mode and corner. Each
# port's reference register is then the one nearest the mean arrival at this corner, as sign-off's.
if {[regexp {^(func|shift)_(ss|tt|ff)$} $view -> mode corner]} {
  define_corners $corner
  read_corner $corner
  read_spef -corner $corner $build/final.spef
  set ::clock_tree_built 1

  # the ECO levels' constraints take the released register of the corner that sign-off names here
  set ::env(SIGNOFF_CORNER) [string toupper $corner]
  read_constraints $constraints/chest_$mode.sdc
  set written $build/views_raw/chest_$view.sdc
  file mkdir [file dirname $written]
  write_sdc -no_timestamp $written

  # units stated
  set lines [list \
    "# mode $mode of chest at [string toupper $corner], written by flow/views.tcl (write_sdc) from" \
    "# constraints/chest_$mode.sdc on the routed database; times in ps, capacitances in fF"]
  foreach line [split [string trimright [read_text $written] "\n"] "\n"] {
    lappend lines $line
    if {$line eq "current_design chest"} {
      lappend lines "set_units -time ps -capacitance fF"
    }
  }

  # The srams' derates are put in the order in which their libraries are read. write_sdc orders them
  # by the address of each library cell, which moves from one session to the next.
  set first [lsearch -glob $lines {set_timing_derate *\[get_lib_cells *}]
  if {$first >= 0} {
    set last $first
    while {[string match {set_timing_derate *\[get_lib_cells *} [lindex $lines [expr {$last + 1}]]]} {
      incr last
    }
    set derates [lrange $lines $first $last]
    set ordered {}
    foreach sram $srams {
      foreach line $derates {
        if {[string first "\[get_lib_cells {$sram/$sram}\]" $line] >= 0} {
          lappend ordered $line
        }
      }
    }
    if {[llength $ordered] != [llength $derates]} {
      error "chest_$view.sdc: a derate on a library cell other than the srams', or apart from theirs"
    }
    set lines [lreplace $lines $first $last {*}$ordered]
  }
  write_text $views/chest_$view.sdc "[join $lines \n]\n"
  exit
}

# timing model of one corner, alone in its session: with several loaded, every model gets the
# slow clock-to-output
define_corners $view
read_corner $view
read_spef -corner $view $build/final.spef

# functional constraints without their outside driver, whose delay the model would add to every
# arc; the ports get a plain edge instead (ps)
set port_slew 20
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {}
set failed [catch {read_constraints $views/chest_func_$view.sdc} message]
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
if {$failed} {
  error $message
}
set_input_transition $port_slew [all_inputs]

# supplies become pg_pins after this session (flow/liberty_supplies.tcl)
set model $build/views_raw/chest_$view.lib
file mkdir [file dirname $model]
write_timing_model -scene $view -library_name chest_$view -cell_name chest $model
