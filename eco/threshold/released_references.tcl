# tclsh eco/threshold/released_references.tcl --constraints SDC --view CORNER=SDC ... --output SDC
# Writes the ECO level's constraints of one mode: the released constraints with each port clock's
# reference register taken from the released level's stand-alone view of the session's corner
# instead of at_mean_arrival. The edit's cells move the mean clock arrival by a fraction of a
# picosecond, enough for at_mean_arrival to pick another register, while the ports and their budgets
# stay as released.

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc read_text {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path not found or empty"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

set usage "usage: released_references.tcl --constraints SDC --view CORNER=SDC ... --output SDC"
set constraints ""
set output ""
set views {}
foreach {option value} $argv {
  if {$value eq ""} {
    fail $usage
  }
  switch -- $option {
    --constraints { set constraints $value }
    --output { set output $value }
    --view {
      if {![regexp {^(SS|TT|FF)=(.+)$} [string toupper [string range $value 0 1]][string range $value 2 end] -> corner path]} {
        fail "--view $value: not CORNER=SDC for a corner of SS, TT and FF"
      }
      dict set views $corner $path
    }
    default { fail $usage }
  }
}
if {$constraints eq "" || $output eq "" || [lsort [dict keys $views]] ne {FF SS TT}} {
  fail $usage
}

# reference register of every port delay in each corner's released view
set references {}
dict for {corner view} $views {
  set found {}
  set number 0
  foreach line [split [read_text $view] "\n"] {
    incr number
    if {![regexp {^set_(input|output)_delay\M} $line]} continue
    if {![regexp {\s-clock\s+\[get_clocks\s+\{?([^\s\}\]]+)\}?\]} $line -> clock]} {
      fail "$view line $number: a port delay without -clock"
    }
    set pin ""
    regexp {\s-reference_pin\s+\[get_pins\s+\{([^\}]+)\}\]} $line -> pin
    if {![dict exists $found $clock] || $pin ni [dict get $found $clock]} {
      dict lappend found $clock $pin
    }
  }
  if {![dict size $found]} {
    fail "$view has no port delay"
  }
  dict for {clock pins} $found {
    if {[llength $pins] != 1 || [lindex $pins 0] eq ""} {
      set named [lmap pin $pins {expr {$pin eq "" ? "none" : $pin}}]
      fail "$view counts the delays of $clock from [llength $pins] references: [join $named {, }]"
    }
  }
  dict set references $corner [dict map {clock pins} $found {lindex $pins 0}]
}

# every at_mean_arrival of the released constraints replaced
set text [read_text $constraints]
set used {}
set written ""
set rest $text
while {[regexp -indices {\[at_mean_arrival\s+([^\s\]]+)\]} $rest call name]} {
  set clock [string range $rest {*}$name]
  dict for {corner view} $views {
    if {![dict exists $references $corner $clock]} {
      fail "$view gives no reference register for $clock, which $constraints asks for"
    }
  }
  append written [string range $rest 0 [expr {[lindex $call 0] - 1}]]
  if {![dict size $used]} {
    set first [string length $written]
  }
  append written "\[list -clock $clock -reference_pin \[get_pins \[dict get \$released_references $clock\]\]\]"
  set rest [string range $rest [expr {[lindex $call 1] + 1}] end]
  dict set used $clock 1
}
append written $rest
if {![dict size $used]} {
  fail "$constraints has no at_mean_arrival"
}
dict for {corner view} $views {
  foreach clock [dict keys [dict get $references $corner]] {
    if {![dict exists $used $clock]} {
      fail "$view counts delays from $clock, for which $constraints has no at_mean_arrival"
    }
  }
}

# At_mean_arrival also propagates every clock once the tree is built, so the ECO constraints do that
# themselves, at the first reference. Sign-off names the session's corner in SIGNOFF_CORNER.
set table {}
foreach corner {SS TT FF} {
  lappend table "  $corner {[join [lmap {clock pin} [dict get $references $corner] {format "%s {%s}" $clock $pin}] { }]}"
}
set propagate [join [list \
  "# every clock propagated on the built tree, as at_mean_arrival does in the released constraints" \
  "if {\[info exists ::clock_tree_built\] && \$::clock_tree_built} {" \
  "  set_propagated_clock \[all_clocks\]" \
  "}" \
  "" \
  "# reference registers of the released views at the corner of the session" \
  "if {!\[info exists ::env(SIGNOFF_CORNER)\]} {" \
  "  error \"SIGNOFF_CORNER names no corner of SS, TT and FF\"" \
  "}" \
  "set released_references \[dict get {" \
  {*}$table \
  "} \[string toupper \$::env(SIGNOFF_CORNER)\]\]" \
  "" \
  ""] "\n"]
set line [expr {[string last "\n" $written $first] + 1}]
while {$line > 0} {
  set above [expr {[string last "\n" $written [expr {$line - 2}]] + 1}]
  if {[string index $written $above] ne "#"} break
  set line $above
}
set written "[string range $written 0 [expr {$line - 1}]]$propagate[string range $written $line end]"

file mkdir [file dirname $output]
set file [open $output w]
puts $file "# written by eco/threshold/released_references.tcl from $constraints, with the reference"
puts $file "# registers of [join [lmap corner {SS TT FF} {dict get $views $corner}] {, }]"
puts -nonewline $file $written
close $file
foreach corner {SS TT FF} {
  dict for {clock pin} [dict get $references $corner] {
    puts "[file tail $output]: $clock at $corner from $pin"
  }
}
