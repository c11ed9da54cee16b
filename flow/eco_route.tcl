# Release 1.2 routing of the changed nets

source flow/corners.tcl
source flow/settings/eco.tcl
source flow/corner_reports.tcl
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
read_def $eco_dir/eco_held.def
source flow/constraints.tcl

# constraints behind the tree
# Timing on placement estimates lets the routers weigh the changed nets by slack.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# route the open nets
# Every other net is special here, so the routers neither see it as open nor move it.
set block [ord::get_db_block]
set open_nets [llength [lsearch -all [lmap net [$block getNets] {$net isSpecial}] 0]]
set special_nets [expr {[llength [$block getNets]] - $open_nets}]
puts "eco: $open_nets nets to route, $special_nets special"
set_routing_layers -signal $eco_routing_layers -clock $eco_routing_layers
global_route -verbose
lassign [split $eco_routing_layers -] bottom_layer top_layer
detailed_route -bridge_antennas -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/eco_route_drc.rpt -verbose 1
set violations [violation_count $report_dir/eco_route_drc.rpt]
puts "eco: routing session violations: $violations"
write_def $eco_dir/eco_routed.def

# summary
set summary [open $report_dir/eco_summary.rpt a]
puts $summary "routing session: $open_nets nets routed, $special_nets special, $violations violations"
close $summary
