# Global routing, antenna repair and detailed routing

source flow/corners.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/corner_reports.tcl
read_db $flow_dir/6_cts.odb
source flow/constraints.tcl

# constraints behind the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report_dir $flow_dir/reports
file mkdir $report_dir
set summary [open $report_dir/7_route_summary.rpt w]
set congestion_report $report_dir/7_route_congestion.rpt

# Counts the gcell edges over capacity in the router's congestion report, which the
# router writes only when some edge is over.
proc overflow_edges {label} {
  set edges 0
  if {[file exists $::congestion_report]} {
    set file [open $::congestion_report]
    set edges [regexp -all {violation type:} [read $file]]
    close $file
  }
  puts $::summary "$label: $edges gcell edges over capacity"
  puts "flow: $label: $edges gcell edges over capacity"
  return $edges
}

# global route
# The router stops here if any gcell edge is over its capacity.
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $congestion_report
global_route -congestion_report_file $congestion_report -verbose
overflow_edges "global route"
estimate_parasitics -global_routing
corner_summary "global route"

# repair on global routes
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
set_placement_padding -masters $tie_master -left $tie_padding -right $tie_padding
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
corner_summary "repaired global route"

# antennas
global_route -start_incremental
repair_antennas $diode_master -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental

# Routes all nets again once the repairs stand. Incremental routes left about twice
# the overflow of a full one.
file delete $congestion_report
global_route -congestion_report_file $congestion_report
estimate_parasitics -global_routing
corner_summary "before detailed routing"
set antennas [check_antennas -report_file $report_dir/7_route_antennas_global.rpt]
puts $summary "antenna violations on global routes: $antennas"
puts "flow: antenna violations on global routes: $antennas"

# The router goes on with edges over their reduced capacity where tracks are free.
# Detailed routing waits until no edge is over.
if {[overflow_edges "before detailed routing"] > $overflow_limit} {
  error "flow: global routing overflows; see $congestion_report"
}

# detailed route
detailed_route -output_drc $report_dir/7_route_drc.rpt -verbose 1

# repair on extracted wires
# A detailed route can run far longer than its global route, as round an SRAM to a pin on
# its far edge (0.77 ns of slew against 0.5 at a ring's data input). Limits and setup
# are repaired again on extracted wires, and the touched nets routed again. Hold cells
# added here broke setup once routed, and hold keeps its margin without them.
foreach {corner rules} [list slow $slow_rules fast $fast_rules] {
  extract_parasitics -ext_model_file $rules
  write_spef $flow_dir/7_route_$corner.spef
  read_spef -corner $corner $flow_dir/7_route_$corner.spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_route_limits.rpt
corner_summary "detailed route"
global_route -start_incremental
repair_design
repair_timing -setup
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/7_route_drc.rpt -verbose 1
write_db $flow_dir/7_route.odb

# checks
set violations [violation_count $report_dir/7_route_drc.rpt]
puts $summary "router violations: $violations"
puts "flow: router violations: $violations"
set antennas [check_antennas -report_file $report_dir/7_route_antennas.rpt]
puts $summary "antenna violations after detailed routing: $antennas"
puts "flow: antenna violations after detailed routing: $antennas"
close $summary
