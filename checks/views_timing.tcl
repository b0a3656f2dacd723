package require json

set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(CHEST_VIEWS)
set corner $::env(CHEST_VIEW_CORNER)
set mode $::env(CHEST_VIEW_MODE)
set sdc $::env(CHEST_VIEW_SDC)
set tag [string toupper $corner]

# The views time the signed-off netlist under sign-off's own constraints, and only the flow's single
# extraction differs from sign-off's, so both worst slacks must agree with sign-off's to 1 ps.
set tolerance 1

# sign-off's figures, in ns
set file [open $::env(CHEST_SIGNOFF_REPORT)]
set figures [dict get [json::json2dict [read $file]] figures]
close $file
set expected {}
foreach {side name} {max setup min hold} {
  set key ${name}_slack_${mode}_${tag}_ns
  if {![dict exists $figures $key]} {
    error "$::env(CHEST_SIGNOFF_REPORT) has no $key"
  }
  dict set expected $side [expr {[dict get $figures $key] * 1000}]
}

# a command whose output names an object that is not there stops the check
proc quietly {label body} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $body} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error "$label: $result"
  }
  if {[regexp -line {^.*(not found|unknown|undefined).*$} $messages line]} {
    error "$label: $line"
  }
}

# one corner, as sign-off reads it, its clock gates without their conditional clock arc
source flow/clock_gates.tcl
suppress_msg 1212 1111
set cell_libraries $platform/lib/NLDM
set copies $::env(CHEST_VIEW_LIBRARIES)
file mkdir $copies
foreach flavor {LVT RVT SLVT} {
  read_liberty $cell_libraries/asap7sc7p5t_AO_${flavor}_${tag}_nldm_211120.lib.gz
  read_liberty $cell_libraries/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz
  read_liberty $cell_libraries/asap7sc7p5t_OA_${flavor}_${tag}_nldm_211120.lib.gz
  read_liberty $cell_libraries/asap7sc7p5t_SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz
  set sequential asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
  unconditional_gates $cell_libraries/$sequential $copies/$sequential
  read_liberty $copies/$sequential
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeram7_64x28 fakeram7_256x32} {
  read_liberty $cell_libraries/$macro.lib
}

# the views, read as a user would
quietly "chest.v" {
  read_verilog $views/chest.v
  link_design chest
}
set physical 0
foreach pattern {FILLER* TAPCELL* DECAP*} {
  incr physical [llength [get_cells -quiet -filter "ref_name =~ $pattern" *]]
}
if {$physical} {
  error "chest.v holds $physical fill, tap or decap cells"
}
puts "chest.v: [llength [get_cells *]] cells"
quietly "chest.spef" {
  read_spef $views/chest.spef
}
quietly [file tail $sdc] {
  read_sdc $sdc
}

report_checks -path_delay max -format end
report_checks -path_delay min -format end
report_tns -digits 2
check_setup -unconstrained_endpoints

set faults 0
foreach {side name} {max setup min hold} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set reference [dict get $expected $side]
  set verdict passed
  if {abs($slack - $reference) > $tolerance} {
    set verdict failed
    incr faults
  }
  puts [format "%s %s at %s: %.1f ps, sign-off %.1f ps, %s" $mode $name $tag $slack $reference $verdict]
}
if {$faults} {
  puts "views timing check, $mode at $tag: failed"
  exit 1
}
puts "views timing check, $mode at $tag: passed"
