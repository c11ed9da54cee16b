# Constraints, wire values and cell list

# Clocks are ideal until the tree is built.
set ::clock_tree_built 0
read_sdc $::env(FLOW_SDC)

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# bar removed and clock-only cells
set dont_use_file [open $::env(FLOW_DONT_USE)]
set dont_use [split [string trim [read $dont_use_file]] "\n"]
close $dont_use_file
set_dont_use $dont_use
puts "flow: [llength $dont_use] cells barred from insertion"
