# Congestion estimate of the placed design

source flow/load.tcl
source flow/settings/place.tcl
read_db $flow_dir/5_detail.odb
source flow/constraints.tcl

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Clock nets are left out: the tree replaces them.
global_route -skip_large_fanout_nets $route_fanout_limit -allow_congestion -congestion_report_file $flow_dir/reports/congestion_map.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
