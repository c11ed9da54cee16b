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
set channels_west $ring_east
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

# channel use
# Counts the nets whose global routes cross each channel, against the tracks across it that
# routing may use, on the layers that run along it. A ring channel is cut across in the
# plane memory row and in the ring row, and a horizontal channel at the middle of a memory.
set tech [[ord::get_db] getTech]
proc channel_tracks {direction length} {
  set tracks 0.0
  foreach {name adjustment} $::route_adjustments {
    set layer [$::tech findLayer $name]
    if {[$layer getDirection] eq $direction} {
      set tracks [expr {$tracks + (1.0 - $adjustment) * $length / ([$layer getPitch] / double($::dbu))}]
    }
  }
  return $tracks
}
proc channel_nets {direction x0 y0 x1 y1} {
  set cut_x0 [expr {round($x0 * $::dbu)}]
  set cut_y0 [expr {round($y0 * $::dbu)}]
  set cut_x1 [expr {round($x1 * $::dbu)}]
  set cut_y1 [expr {round($y1 * $::dbu)}]
  set count 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getDirection] ne $direction} {
        continue
      }
      set box [$guide getBox]
      if {$direction eq "VERTICAL"} {
        set crosses [expr {[$box yMin] < $cut_y0 && [$box yMax] > $cut_y0 && [$box xMax] > $cut_x0 && [$box xMin] < $cut_x1}]
      } else {
        set crosses [expr {[$box xMin] < $cut_x0 && [$box xMax] > $cut_x0 && [$box yMax] > $cut_y0 && [$box yMin] < $cut_y1}]
      }
      if {$crosses} {
        incr count
        break
      }
    }
  }
  return $count
}
lassign [micron_box [lindex $lane_rings 0 1]] ring_x0 ring_y0 ring_x1 ring_y1
lassign [micron_box [lindex $lane_planes 0 1]] plane_x0 plane_y0 plane_x1 plane_y1
set rows [list plane [expr {($plane_y0 + $plane_y1) / 2.0}] ring [expr {($ring_y0 + $ring_y1) / 2.0}]]
set channels [list "entry, across x [format %.0f $queue_x1]" HORIZONTAL [list $queue_x1 $core_y0 $queue_x1 $queue_y0]]
set west $channels_west
for {set lane 0} {$lane <= $lanes} {incr lane} {
  set east [expr {$lane < $lanes ? [lindex [micron_box [lindex $lane_rings $lane 1]] 0] : $core_x1}]
  foreach {row middle} $rows {
    if {$lane < $lanes || $row eq "ring"} {
      lappend channels "ring channel $lane, $row row" VERTICAL [list $west $middle $east $middle]
    }
  }
  if {$lane < $lanes} {
    lassign [micron_box [lindex $lane_rings $lane 1]] x0 y0 x1 y1
    lassign [micron_box [lindex $lane_planes $lane 1]] plane_x0 plane_y0 plane_x1 plane_y1
    set centre [expr {($x0 + $x1) / 2.0}]
    lappend channels "under ring $lane" HORIZONTAL [list $centre $plane_y1 $centre $y0]
    lappend channels "north of ring $lane" HORIZONTAL [list $centre $y1 $centre $core_y1]
    set west $x1
  }
}
foreach bank $banks {
  lassign [micron_box $bank] x0 y0 x1 y1
  if {$x0 - $core_x0 >= $channel_min && $x0 - $core_x0 <= 2 * $channel_min} {
    set middle [expr {($y0 + $y1) / 2.0}]
    lappend channels "west of [$bank getName]" VERTICAL [list $core_x0 $middle $x0 $middle]
  }
}
foreach {name direction cut} $channels {
  lassign $cut x0 y0 x1 y1
  set width [expr {$direction eq "VERTICAL" ? $x1 - $x0 : $y1 - $y0}]
  set tracks [channel_tracks $direction $width]
  set nets [channel_nets $direction {*}$cut]
  puts [format "flow: channel %-36s %6.1f um %4.0f tracks %4d nets (%3.0f%%)" $name $width $tracks $nets [expr {100.0 * $nets / $tracks}]]
}
