# Global routing, antenna repair and detailed routing

source flow/corners.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/cts.tcl
source flow/corner_reports.tcl
source flow/clock_branches.tcl
read_db $flow_dir/6_cts.odb
source flow/constraints.tcl

# constraints behind the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Options that only the router takes come from its hook in the folder that FLOW_HOOKS
# names, if any.
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/route.tcl]} {
  source $::env(FLOW_HOOKS)/route.tcl
}

set block [ord::get_db_block]
set report_dir $flow_dir/reports
file mkdir $report_dir
set summary [open $report_dir/7_route_summary.rpt w]
set congestion_report $report_dir/7_route_congestion.rpt

# Counts the gcell edges over their reduced capacity in the router's congestion report,
# which the router writes only when some edge is over, and of those the edges whose
# use passes the full track count. Every layer holds back at least the least
# adjustment, so an edge of reduced capacity C has at least C * a / (1 - a) more tracks.
proc overflow_edges {label} {
  set least [tcl::mathfunc::min {*}[dict values $::global_route_adjustments]]
  set over 0
  set short 0
  if {[file exists $::congestion_report]} {
    set file [open $::congestion_report]
    set text [read $file]
    close $file
    set over [regexp -all {violation type:} $text]
    set entries [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text]
    if {[llength $entries] != 3 * $over} {
      error "flow: $over congestion entries in $::congestion_report, [expr {[llength $entries] / 3}] with a capacity and use"
    }
    foreach {match capacity usage} $entries {
      if {$usage - $capacity > floor($capacity * $least / (1.0 - $least))} {
        incr short
      }
    }
  }
  set line "$label: $over gcell edges over their reduced capacity, $short over their full track count"
  puts $::summary $line
  puts "flow: $line"
  return [list $over $short]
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

# even out the clock branches on global routes
# The pads of the tree stage were chosen on placement estimates, and the builder's
# trees of many short nets come out later on global routes than the long runs to the
# south band leaves (run 017). Early branches get pads again here.
set branch_estimate global_routing
set branches [clock_branches]
global_route -start_incremental
set branches [pad_branches $branches clock_route_pad "route pad"]
trim_branches $branches "route trim"
set_placement_padding -masters $tie_master -left $tie_padding -right $tie_padding
detailed_placement
global_route -end_incremental
report_branches $branches "global route"

# repair on global routes
# Hold is repaired here too where the settings ask for it, since the route pads move the
# branches after the tree stage's hold repair, and hold cells that the ECO stage adds on
# extracted wires can break setup.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
if {$route_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin
}
set_placement_padding -masters $tie_master -left $tie_padding -right $tie_padding
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
corner_summary "repaired global route"

# recover power by sizing
# Cells on paths with slack to spare take smaller sizes, down to a setup slack that
# keeps the sign-off margin once the wires are extracted. The test inputs are held
# at their functional values meanwhile: left free, scan_en's paths to the gates' test
# pins end near zero slack, and the repair then gives nothing away (run 024).
if {$power_recovery_percent > 0} {
  global_route -start_incremental
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -recover_power $power_recovery_percent -setup_margin $power_recovery_margin
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_placement_padding -masters $tie_master -left $tie_padding -right $tie_padding
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  corner_summary "power recovered"
}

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

# routing gate
# Detailed routing should start with no edge into the held-back share. The gate's
# result goes to its own report, which make flow-route-gate holds to signoff/pending;
# routing goes on, so that the router's own checks judge the layout (run 010).
lassign [overflow_edges "before detailed routing"] over short
set gate [open $report_dir/7_route_gate.rpt w]
puts $gate "Routing gate, global routes before detailed routing"
foreach {what count limit} [list "edges into the held-back share" $over $overflow_limit "edges over the full track count" $short 0] {
  puts $gate "[expr {$count > $limit ? "FAIL" : "PASS"} ] before detailed routing: $what $count, limit $limit"
}
close $gate

# detailed route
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
