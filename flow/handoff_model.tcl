# Hand-off timing model of one mode at one corner

source flow/settings/design.tcl
source flow/settings/corners.tcl
source flow/settings/handoff.tcl
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# One corner per session. With several loaded, a fast model takes the slow
# clock-to-output.
define_corners $corner
set loaded_corners [list $corner]
source flow/handoff_load.tcl

# Read the hand-off constraints without their driving cells, which the model
# would count into every arc.
set source [open $handoff_dir/sdc/${design_top}_$mode.sdc]
set lines [split [read $source] "\n"]
close $source
set model_sdc $handoff_dir/logs/model_${mode}_$corner.sdc
set target [open $model_sdc w]
set dropped 0
foreach line $lines {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  puts $target $line
}
close $target
puts "handoff: $dropped driving cells left out of $model_sdc"
read_sdc $model_sdc

set model $handoff_dir/lib/${design_top}_${mode}_$corner.lib
write_timing_model -library_name ${design_top}_${mode}_$corner $model.part
file rename -force $model.part $model
puts "handoff: wrote $model"
