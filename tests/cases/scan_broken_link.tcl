set block [ord::get_db_block]
set chain 3
set position 100

# flop names of the chain from the order file
set file [open $::env(SCAN_CHAINS)]
set names {}
set current -1
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> current]} continue
  if {$current == $chain} {
    lappend names [string trim $line]
  }
}
close $file

# the next flop takes its scan input from the net before the skipped one
set skipped [$block findInst [lindex $names $position]]
set next [$block findInst [lindex $names [expr {$position + 1}]]]
if {$skipped eq "NULL" || $next eq "NULL"} {
  error "chain $chain has no flops at $position and [expr {$position + 1}] in the database"
}
set link [[$skipped findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $link
puts "chain $chain: [$skipped getName] is bypassed"
