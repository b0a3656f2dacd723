# the clock gates' conditional arc removed from a library that no longer has it, where it must stop
source flow/clock_gates.tcl
lassign $argv library folder
file mkdir $folder
unconditional_gates $library $folder/once.lib
unconditional_gates $folder/once.lib $folder/twice.lib
