# Congestion estimate of the placed design

source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
read_db $flow_dir/5_detail.odb
source flow/constraints.tcl

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Clock nets are left out: the tree replaces them.
set congestion_report $flow_dir/reports/congestion_map.rpt
global_route -skip_large_fanout_nets $route_fanout_limit -allow_congestion -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

# count the edges as the routing gate does
# An edge is over its full track count where its use passes the held-back share of the
# least adjusted layer.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source flow/macros.tcl
set least [tcl::mathfunc::min {*}[dict values $route_adjustments]]
set file [open $congestion_report]
set text [read $file]
close $file
set entries [regexp -all -inline {capacity:(\d+) usage:(\d+)[^\n]*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text]
if {[llength $entries] != 7 * [regexp -all {violation type:} $text]} {
  error "flow: [regexp -all {violation type:} $text] congestion entries in $congestion_report, [expr {[llength $entries] / 7}] with a capacity, use and box"
}

# places by macro
# The entry lies under the queue, a ring channel west of each ring and east of the last,
# from the bottom of the plane memories up, and the channel under each ring over its plane.
# The shared memories' place is their outline with a channel round it, and the strip is
# what lies under the plane memories outside it.
proc micron_box {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::dbu)}}]
}
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}] core_x0 core_y0 core_x1 core_y1
lassign [micron_box $queue] queue_x0 queue_y0 queue_x1 queue_y1
set places [list entry [list $core_x0 $core_y0 $queue_x1 $queue_y0]]
set shared_box [micron_box $queue]
foreach bank $banks {
  lassign [micron_box $bank] x0 y0 x1 y1
  lassign $shared_box box_x0 box_y0 box_x1 box_y1
  set shared_box [list [expr {min($x0, $box_x0)}] [expr {min($y0, $box_y0)}] [expr {max($x1, $box_x1)}] [expr {max($y1, $box_y1)}]]
}
lassign $shared_box box_x0 box_y0 box_x1 box_y1
set shared_box [list $core_x0 $box_y0 [expr {$box_x1 + $channel_min}] [expr {$box_y1 + $channel_min}]]

# A ring channel west of lane 0 starts at the shared memories where they reach the rings.
lassign [micron_box [lindex $lane_rings 0 1]] ring_x0 ring_y0
set ring_east [expr {$box_y1 > $ring_y0 ? $box_x1 : $core_x0}]
for {set lane 0} {$lane <= $lanes} {incr lane} {
  if {$lane < $lanes} {
    lassign [micron_box [lindex $lane_rings $lane 1]] ring_x0 ring_y0 ring_x1 ring_y1
    lassign [micron_box [lindex $lane_planes $lane 1]] plane_x0 plane_y0 plane_x1 plane_y1
    lappend places "ring channel $lane" [list $ring_east $plane_y0 $ring_x0 $ring_y1]
    lappend places "under ring $lane" [list $ring_x0 $plane_y1 $ring_x1 $ring_y0]
    set ring_east $ring_x1
  } else {
    lappend places "ring channel $lane" [list $ring_east $plane_y0 $core_x1 $ring_y1]
  }
}
lappend places "north channel" [list $core_x0 $ring_y1 $core_x1 $core_y1]
lappend places "lane columns" [list $core_x0 $plane_y0 $core_x1 $ring_y1]
lappend places "shared memories" $shared_box
lappend places strip [list $core_x0 $core_y0 $core_x1 $plane_y0]

set over 0
set short 0
foreach {match capacity usage x0 y0 x1 y1} $entries {
  incr over
  set full [expr {$usage - $capacity > floor($capacity * $least / (1.0 - $least))}]
  incr short $full
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set where elsewhere
  foreach {name box} $places {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {$x >= $box_x0 && $x <= $box_x1 && $y >= $box_y0 && $y <= $box_y1} {
      set where $name
      break
    }
  }
  dict incr edges $where
  dict incr edges_full $where $full
}
puts "flow: congestion map: $over gcell edges over their reduced capacity, $short over their full track count"
foreach where [concat [dict keys $places] elsewhere] {
  if {[info exists edges] && [dict exists $edges $where]} {
    puts [format "flow:   %-16s %4d (%d)" $where [dict get $edges $where] [dict get $edges_full $where]]
  }
}
