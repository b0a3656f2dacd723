# The kit's clock gates give their falling clock-to-GCLK arc a second time under the condition
# ENA + !ENA*SE. With scan_en held at 1 in shift, OpenSTA takes that condition as met and drops the
# unconditional arcs, so the rising clock stops at every gate, and the registers behind the gates
# have no clock. Sign-off times the gates without the condition, so the views and their read-back
# read copies of the SEQ libraries without it, written by this procedure.
proc unconditional_gates {source target} {
  set input [open $source]
  set output [open $target w]
  set depth 0
  set timing -1
  set cell ""
  set gates {}
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*([^\s)]+)\s*\)} $line -> cell] && [string match ICG* $cell]} {
      dict set gates $cell 0
    }
    if {$timing < 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set timing $depth
      set kind ""
    }
    regexp {^\s*timing_type\s*:\s*([a-z_]+)\s*;} $line -> kind
    if {$timing >= 0 && [string match ICG* $cell] && [string match combinational* $kind] && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$} $line]} {
      dict incr gates $cell
      continue
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$timing >= 0 && $depth <= $timing} {
      set timing -1
    }
    puts $output $line
  }
  close $input
  close $output
  if {![dict size $gates]} {
    error "[file tail $source] has no clock gate"
  }
  dict for {cell count} $gates {
    if {$count != 1} {
      error "[file tail $source]: $cell has $count clock-to-GCLK arcs under ENA + !ENA*SE, not 1"
    }
  }
}
