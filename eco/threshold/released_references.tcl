# tclsh eco/threshold/released_references.tcl --constraints SDC --view SDC --output SDC
# Writes the ECO level's constraints of one mode: the released constraints with each port clock's
# reference register taken from the released level's stand-alone view instead of at_mean_arrival.
# The edit's cells move the mean clock arrival by a fraction of a picosecond, enough for
# at_mean_arrival to pick another register, while the ports and their budgets stay as released.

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

set options {--constraints --view --output}
foreach option $options {
  set given($option) ""
}
foreach {option value} $argv {
  if {$option ni $options || $value eq ""} {
    fail "usage: released_references.tcl --constraints SDC --view SDC --output SDC"
  }
  set given($option) $value
}
foreach option $options {
  if {$given($option) eq ""} {
    fail "usage: released_references.tcl --constraints SDC --view SDC --output SDC"
  }
}
set constraints $given(--constraints)
set view $given(--view)
set output $given(--output)

# reference register of every port delay in the released view
set references {}
set number 0
foreach line [split [read_text $view] "\n"] {
  incr number
  if {![regexp {^set_(input|output)_delay\M} $line]} continue
  if {![regexp {\s-clock\s+\[get_clocks\s+\{?([^\s\}\]]+)\}?\]} $line -> clock]} {
    fail "$view line $number: a port delay without -clock"
  }
  set pin ""
  regexp {\s-reference_pin\s+\[get_pins\s+\{([^\}]+)\}\]} $line -> pin
  if {![dict exists $references $clock] || $pin ni [dict get $references $clock]} {
    dict lappend references $clock $pin
  }
}
if {![dict size $references]} {
  fail "$view has no port delay"
}
dict for {clock pins} $references {
  if {[llength $pins] != 1 || [lindex $pins 0] eq ""} {
    set named [lmap pin $pins {expr {$pin eq "" ? "none" : $pin}}]
    fail "$view counts the delays of $clock from [llength $pins] references: [join $named {, }]"
  }
}

# every at_mean_arrival of the released constraints replaced
set text [read_text $constraints]
set used {}
set written ""
set rest $text
while {[regexp -indices {\[at_mean_arrival\s+([^\s\]]+)\]} $rest call name]} {
  set clock [string range $rest {*}$name]
  if {![dict exists $references $clock]} {
    fail "$view gives no reference register for $clock, which $constraints asks for"
  }
  set pin [lindex [dict get $references $clock] 0]
  append written [string range $rest 0 [expr {[lindex $call 0] - 1}]]
  if {![dict size $used]} {
    set first [string length $written]
  }
  append written "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
  set rest [string range $rest [expr {[lindex $call 1] + 1}] end]
  dict set used $clock 1
}
append written $rest
if {![dict size $used]} {
  fail "$constraints has no at_mean_arrival"
}

# at_mean_arrival also propagates every clock once the tree is built, so the ECO constraints do that
# themselves, at the first reference
set propagate [join {
  "# every clock propagated on the built tree, as at_mean_arrival does in the released constraints"
  "if {\[info exists ::clock_tree_built\] && \$::clock_tree_built} {"
  "  set_propagated_clock \[all_clocks\]"
  "}"
  ""
  ""
} "\n"]
set line [expr {[string last "\n" $written $first] + 1}]
while {$line > 0} {
  set above [expr {[string last "\n" $written [expr {$line - 2}]] + 1}]
  if {[string index $written $above] ne "#"} break
  set line $above
}
set written "[string range $written 0 [expr {$line - 1}]]$propagate[string range $written $line end]"
dict for {clock pins} $references {
  if {![dict exists $used $clock]} {
    fail "$view counts delays from $clock, for which $constraints has no at_mean_arrival"
  }
}

file mkdir [file dirname $output]
set file [open $output w]
puts $file "# written by eco/threshold/released_references.tcl from $constraints, with the reference"
puts $file "# registers of $view"
puts -nonewline $file $written
close $file
dict for {clock pins} $references {
  puts "[file tail $output]: $clock from [lindex $pins 0]"
}
