# Hand-off constraints of one mode

source flow/settings/design.tcl
source flow/settings/corners.tcl
source flow/settings/handoff.tcl
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)

# Load every corner. The port budgets count from the register whose clock arrival
# lies nearest the mean at all corners loaded, and the written file keeps that pin.
define_corners {*}$handoff_corners
set loaded_corners $handoff_corners
source flow/handoff_load.tcl

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# write the constraints out
set written $handoff_dir/sdc/${design_top}_$mode.sdc
write_sdc -digits 6 $written.raw

# Drop the library from each driving cell. It names the first corner's library,
# which a timer loaded at another corner does not have.
set source [open $written.raw]
set text [read $source]
close $source
set dropped [regsub -all {(set_driving_cell) -library \S+ } $text {\1 } text]
puts "handoff: library name dropped from $dropped driving cells"
set target [open $written.part w]
puts -nonewline $target $text
close $target
file rename -force $written.part $written
file delete $written.raw
puts "handoff: wrote $written"
