# Clock tree and repair at both corners

source flow/corners.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/corner_reports.tcl
source flow/clock_branches.tcl

# The placed DEF puts the design onto the SRAM LEFs with antenna areas. A database
# would keep the masters it was made with.
read_def $flow_dir/placed.def
source flow/constraints.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report_dir $flow_dir/reports
file mkdir $report_dir
set summary [open $report_dir/6_cts_summary.rpt w]
set clock_report $report_dir/6_cts_clocks.rpt
close [open $clock_report w]

# keep the port buffers
# Setup repair takes out buffers where that gains, the ones at the ports too, and
# earlier repair left a few ports without one. Sign-off asks for a buffer at each
# port that switches, so the missing ones are put back and all are kept.
# The clock ports are left out: a data buffer there would stand ahead of the tree, unsized
# by the builder.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set kept 0
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[llength $iterms] == 1 && [repeater [[lindex $iterms 0] getInst]]} {
    set buffer [[lindex $iterms 0] getInst]
    incr kept
  } else {
    set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer_master -buffer_name port_buffer -net_name port_net]
    set buffer [$block findInst [get_full_name $buffer]]
    incr added
  }
  $buffer setDoNotTouch 1
}
set_placement_padding -masters $tie_master -left $tie_padding -right $tie_padding
detailed_placement
puts "flow: $kept port buffers kept, $added added"

# Returns the middle of the instances on a net's input pins, in database units.
proc sink_middle {net} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}] $count]
}

# clock trunks
# The trunk is an H-tree along the loader strip. Each node drives two equal arms, so
# every leaf is the same number of cells and the same wire from the pin. The builder
# grows the trees below the leaves, the clock gates and the test clock mux, and keeps
# the trunk as placed.
source flow/settings/floorplan.tcl
source flow/macros.tcl
set core [$block getCoreArea]
set strip_bottom [expr {round($south_band_height * $dbu)}]
set strip_top [[[lindex $lane_planes 0 1] getBBox] yMin]
set ring_top [[[lindex $lane_rings 0 1] getBBox] yMax]
set root_y [expr {([$core yMax] + $ring_top) / 2}]
set trunk_y [expr {($strip_bottom + $strip_top) / 2}]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set width [$core dx]
set trunk_cells {}

# west column
# With the queue and the banks in a column at the west end, the strip and its H-tree
# start at the column's east edge. The column reaches the lane slices above the strip,
# across the channel east of it.
set column [expr {$shared_arrangement eq "west_column"}]
if {$column} {
  set column_east [tcl::mathfunc::max {*}[lmap sram [concat $banks [list $queue]] {[$sram getBBox] xMax}]]
  set slices_west [tcl::mathfunc::min {*}[lmap entry $lane_planes {[[lindex $entry 1] getBBox] xMin}]]
  set center_x [expr {($column_east + [$core xMax]) / 2}]
  set width [expr {[$core xMax] - $column_east}]
}

# Tells whether a point lies in the west column.
proc in_column {x y} {
  global column column_east slices_west strip_top
  return [expr {$column && ($x < $column_east || ($x < $slices_west && $y >= $strip_top))}]
}

# Returns the middle of a list of points, each an x, a y and more.
proc points_middle {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Halves a list of points across its longer side until no part holds more than the
# limit, and returns the parts.
proc split_points {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_points [lrange $sorted $half end] $limit]]
}

# Splits a list of points where they lie furthest apart along their longer side, until
# no part spans more than the limit, and returns the parts.
proc split_span {points limit} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] < 2 || max($x_span, $y_span) <= $limit} {
    return [list $points]
  }
  set axis [expr {$x_span >= $y_span ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set cut 1
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > [lindex $sorted $cut $axis] - [lindex $sorted [expr {$cut - 1}] $axis]} {
      set cut $index
    }
  }
  return [concat [split_span [lrange $sorted 0 [expr {$cut - 1}]] $limit] [split_span [lrange $sorted $cut end] $limit]]
}

# Returns the mean late arrival at a list of pins.
proc pins_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Returns the key of the row nearest a height, of a dict of rows' heights and more.
proc nearest_row {places y} {
  set best {}
  dict for {row place} $places {
    if {$best eq {} || abs([lindex $place 0] - $y) < abs([lindex [dict get $places $best] 0] - $y)} {
      set best $row
    }
  }
  return $best
}

# Places a trunk buffer with its middle at a point, drives it from a net and returns its
# output net. Each net takes its driver's name with _net, since a netlist may not give a
# wire and a cell one name.
proc trunk_buffer {name x y input} {
  global block trunk_cells trunk_master
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_master] $name]
  set half_width [expr {[[$cell getMaster] getWidth] / 2}]
  $cell setLocation [expr {round($x) - $half_width}] [expr {round($y)}]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$cell findITerm X] connect $output
  lappend trunk_cells $cell
  return $output
}

# Returns the middle of a port's pin in x.
proc pin_x {port} {
  set box [[$::block findBTerm $port] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Returns the net of the node nearest to a point in x, of a list of x and net pairs.
proc nearest {nodes x} {
  set best [lindex $nodes 0]
  foreach node $nodes {
    if {abs([lindex $node 0] - $x) < abs([lindex $best 0] - $x)} {
      set best $node
    }
  }
  return [lindex $best 1]
}

# find the test clock mux
# It is the cell that takes both clock ports' nets. It moves to the middle of its
# registers, as the lane clock gates do.
set clock_net [[$block findBTerm $trunk_clock] getNet]
set test_net [[$block findBTerm $test_clock] getNet]
set test_mux {}
foreach iterm [$test_net getITerms] {
  foreach other [[$iterm getInst] getITerms] {
    if {[$other getNet] eq $clock_net} {
      set test_mux [$iterm getInst]
    }
  }
}
if {$test_mux eq {}} {
  error "flow: no cell takes both $trunk_clock and $test_clock"
}
foreach iterm [$test_mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set test_mux_output [$iterm getNet]
  }
}
set middle [sink_middle $test_mux_output]
if {$middle ne {}} {
  $test_mux setLocation [lindex $middle 0] [lindex $middle 1]
}
puts "flow: test clock mux [$test_mux getName] drives [lindex $middle 2] pins"

# take the loads off both clock ports
set clock_loads [$clock_net getITerms]
foreach iterm $clock_loads {
  $iterm disconnect
}
set test_loads [$test_net getITerms]
foreach iterm $test_loads {
  $iterm disconnect
}

# root and spine
# The root stands under the pin and drives the run down the ring channel to the middle
# of the strip, where two spine buffers each drive one half of the H-tree.
set root_net [trunk_buffer clock_root [pin_x $trunk_clock] $root_y $clock_net]
set spine_west [trunk_buffer clock_spine_west $center_x $trunk_y $root_net]
set spine_east [trunk_buffer clock_spine_east $center_x $trunk_y $root_net]

# H-tree
# Level 1 stands a quarter of the strip's width from the middle, and each further level
# halves the step, so that the leaves split the strip into equal slices.
set nodes [list [list [expr {$center_x - $width / 4.0}] $spine_west] [list [expr {$center_x + $width / 4.0}] $spine_east]]
for {set level 1} {$level <= $trunk_levels} {incr level} {
  set level_nodes($level) {}
  set level_inputs($level) $nodes
  set next {}
  set index 0
  foreach node $nodes {
    lassign $node x input
    set output [trunk_buffer clock_branch_${level}_$index $x $trunk_y $input]
    lappend level_nodes($level) [list $x $output]
    set step [expr {$width / 2.0 ** ($level + 2)}]
    lappend next [list [expr {$x - $step}] $output] [list [expr {$x + $step}] $output]
    incr index
  }
  set nodes $next
}
set leaves $level_nodes($trunk_levels)

# band feeds
# Beside each node above the leaves a feed buffer on the same input drives the south
# band leaves and the test clock mux's feed, so those wires load the strip's arms apart.
set band_nodes {}
if {$strip_bottom > [$core yMin]} {
  foreach node $level_inputs([expr {$trunk_levels - 1}]) {
    lassign $node x input
    lappend band_nodes [list $x [trunk_buffer clock_band_feed_[llength $band_nodes] $x $trunk_y $input]]
  }
}

# sort the clock gates
# A lane gate drives other gates, the entry gates of the queue behind it. The other gates
# on the clock port's net are entry gates of the beat FIFOs.
set lane_gates {}
set entry_gates {}
set inner_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} {
    continue
  }
  set inner 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $clock_gate_master} {
      set inner 1
    }
  }
  if {[[$inst findITerm CLK] getNet] ne "NULL" && [lsearch -exact $clock_loads [$inst findITerm CLK]] < 0} {
    lappend inner_gates $inst
  } elseif {$inner} {
    lappend lane_gates $inst
  } else {
    lappend entry_gates $inst
  }
}
puts "flow: [llength $lane_gates] lane gates, [llength $entry_gates] entry gates on the trunk, [llength $inner_gates] behind lane gates"

# Moves a gate further than the limit from the middle of its registers there, and
# returns its location and pin count.
proc gate_to_registers {inst} {
  global dbu gate_distance_limit
  set middle [sink_middle [[$inst findITerm GCLK] getNet]]
  if {$middle eq {}} {
    return {}
  }
  lassign $middle middle_x middle_y sinks
  lassign [$inst getLocation] gate_x gate_y
  set distance [expr {hypot($middle_x - $gate_x, $middle_y - $gate_y) / $dbu}]
  if {$distance > $gate_distance_limit} {
    $inst setLocation $middle_x $middle_y
    lassign [$inst getLocation] gate_x gate_y
  }
  return [list $gate_x $gate_y $sinks]
}

# bring each lane clock gate to its registers
# Its own feed stands in the strip under it, or at the first level's node for the
# outer lanes, so the long wire up the lane column is driven by a cell of its own and
# the arms of the trunk load apart. The feed hangs on
# the spine, a level above the leaves' inputs, since the gate and its tree over the lane
# column take about a level longer than a leaf's tree.
set spine_nodes [list [list [expr {$center_x - 1}] $spine_west] [list [expr {$center_x + 1}] $spine_east]]
set gate_feeds {}
foreach inst $lane_gates {
  lassign [gate_to_registers $inst] gate_x gate_y sinks
  if {$gate_x eq {}} {
    continue
  }
  # Keep the spine's wire within the first level's reach, past which its slew at a
  # feed broke the 0.5 ns limit at the slow corner.
  set reach [expr {$width / 4.0}]
  set feed_x [expr {$center_x + max(-$reach, min($reach, $gate_x - $center_x))}]
  set feed [trunk_buffer clock_gate_feed_[llength $gate_feeds] $feed_x $trunk_y [nearest $spine_nodes $gate_x]]
  lappend gate_feeds [list $inst $feed]
  set line [format "clock gate %s drives %d pins, at %.0f %.0f um, fed from the strip" [$inst getName] $sinks [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]]
  puts $summary $line
  puts "flow: $line"
}

# entry gates behind the lane gates
foreach inst $inner_gates {
  gate_to_registers $inst
  set lane_nets([$inst getName]) [[[$inst findITerm CLK] getNet] getName]
}

# entry feeds
# Beside each leaf a feed on the leaf's input drives the entry gates of its slice. A
# gate and its small tree end about as late as a leaf's tree, and a feed for each slice
# keeps its wire short enough for the clock slew limit at the slow corner (a feed for
# each half of the H-tree's arms broke it by 0.17 ns).
set entry_nodes {}
foreach node $level_inputs($trunk_levels) {
  lassign $node x input
  lappend entry_nodes [list $x [trunk_buffer clock_entry_feed_[llength $entry_nodes] $x $trunk_y $input]]
}
# Gates in the south band take feeds of their own beside these, so that the long
# wires down to the band load neither the strip's entry feeds nor the band leaves.
set band_entry_nodes {}
if {$strip_bottom > [$core yMin]} {
  foreach node $level_inputs([expr {$trunk_levels - 1}]) {
    lassign $node x input
    lappend band_entry_nodes [list $x [trunk_buffer clock_band_entry_feed_[llength $band_entry_nodes] $x $trunk_y $input]]
  }
}
set entry_feeds {}
set column_gates {}
foreach inst $entry_gates {
  lassign [gate_to_registers $inst] gate_x gate_y sinks
  if {$gate_x eq {}} {
    continue
  }
  if {[in_column $gate_x $gate_y]} {
    lappend column_gates $inst
  } elseif {$gate_y >= $strip_bottom} {
    lappend entry_feeds [list $inst [nearest $entry_nodes $gate_x]]
  } else {
    lappend entry_feeds [list $inst [nearest $band_entry_nodes $gate_x]]
  }
}
puts $summary "[llength $entry_feeds] entry gates hang on the entry feeds beside the leaves"
lassign [$test_mux getLocation] mux_x mux_y

# west column
# The column's loads hang on a branch of their own with as many cells from the pin as a
# strip leaf: a column feed beside the west level 1 node on the same input, a riser for
# each row of the column, and column leaves at their registers. The rows part at the
# banks' middles, so that the queue and dispatch share the lowest row and the gap
# between the banks the next. A riser stands in the channel east of the column, halfway
# up to its row, so that the feed and the riser share the climb. The row's gates and the
# test clock mux take feeds beside the riser on its input, a cell nearer the pin, as the
# south band's gates do.
set column_risers {}
set column_leaf_nets {}
if {$column} {
  set row_bounds [lsort -integer [lmap bank $banks {expr {([[$bank getBBox] yMin] + [[$bank getBBox] yMax]) / 2}}]]
  set rows [dict create]
  foreach iterm $clock_loads {
    set inst [$iterm getInst]
    if {$inst eq $test_mux || [[$inst getMaster] getName] eq $clock_gate_master} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[in_column $x $y]} {
      set row 0
      foreach bound $row_bounds {
        if {$y >= $bound} {
          incr row
        }
      }
      dict lappend rows $row [list $x $y $iterm]
    }
  }

  # A row with few pins would end its tree early, so it joins the row nearest it.
  while {[dict size $rows] > 1} {
    set light [lindex [lsort -integer -index 1 [lmap {row sinks} $rows {list $row [llength $sinks]}]] 0]
    lassign $light row count
    if {$count >= $column_row_minimum} {
      break
    }
    set middle [points_middle [dict get $rows $row]]
    set nearest {}
    foreach other [dict keys $rows] {
      if {$other == $row} {
        continue
      }
      set distance [expr {abs([lindex [points_middle [dict get $rows $other]] 1] - [lindex $middle 1])}]
      if {$nearest eq {} || $distance < [lindex $nearest 1]} {
        set nearest [list $other $distance]
      }
    }
    dict lappend rows [lindex $nearest 0] {*}[dict get $rows $row]
    dict unset rows $row
    puts "flow: column row $row with $count pins joins row [lindex $nearest 0]"
  }

  set channel_x [expr {($column_east + $slices_west) / 2}]
  set column_feed [trunk_buffer clock_column_feed [lindex $level_nodes(1) 0 0] $trunk_y $spine_west]
  set riser_of [dict create]
  set index 0
  foreach row [lsort -integer [dict keys $rows]] {
    set sinks [dict get $rows $row]
    lassign [points_middle $sinks] row_x row_y
    set riser_y [expr {($trunk_y + $row_y) / 2.0}]
    set riser [trunk_buffer clock_column_riser_$row $channel_x $riser_y $column_feed]
    lappend column_risers [list $row $riser]
    dict set riser_of $row [list $row_y $riser_y]
    foreach group [split_points $sinks $column_leaf_pins] {
      lassign [points_middle $group] x y
      set net [trunk_buffer clock_column_$index $x $y $riser]
      incr index
      foreach sink $group {
        [lindex $sink 2] connect $net
      }
      lappend column_leaf_nets [$net getName]
      puts [format "flow: column leaf %s in row %d drives %d pins at %.0f %.0f um" [$net getName] $row [llength $group] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }

  set row_feeds [dict create]
  foreach inst $column_gates {
    lassign [$inst getLocation] gate_x gate_y
    set row [nearest_row $riser_of $gate_y]
    if {![dict exists $row_feeds $row]} {
      dict set row_feeds $row [trunk_buffer clock_column_entry_feed_$row $channel_x [lindex [dict get $riser_of $row] 1] $column_feed]
    }
    lappend entry_feeds [list $inst [dict get $row_feeds $row]]
  }
  puts "flow: [llength $column_gates] gates in the west column hang on [dict size $row_feeds] column entry feeds"
  if {[in_column $mux_x $mux_y]} {
    set mux_feed [trunk_buffer clock_mux_feed $channel_x [lindex [dict get $riser_of [nearest_row $riser_of $mux_y]] 1] $column_feed]
  }
}

# test clock mux feed
# The mux's clk input takes a feed of its own on the first level's output. The mux, the
# feed's long wire to it and the tree of the APB registers behind it take about a level
# more than a band leaf.
if {![info exists mux_feed]} {
  set mux_feed [trunk_buffer clock_mux_feed $mux_x $trunk_y [nearest $level_nodes(1) $mux_x]]
}

# hang the loads on the trunk
# Registers and memories of the strip hang on the nearest leaf. A lane gate takes its
# feed and an entry gate its slice's entry feed. The test clock mux takes its own feed.
# The column's registers and memories already hang on their leaves.
set tap_nets {}
foreach iterm $clock_loads {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  if {[$iterm getNet] ne "NULL"} {
    continue
  } elseif {[[$inst getMaster] getName] eq $clock_gate_master} {
    foreach pair [concat $gate_feeds $entry_feeds] {
      if {[lindex $pair 0] eq $inst} {
        $iterm connect [lindex $pair 1]
      }
    }
  } elseif {$inst eq $test_mux} {
    $iterm connect $mux_feed
  } elseif {$y < $strip_bottom} {
    lappend band_loads([[nearest $leaves $x] getName]) $iterm
  } else {
    set net [nearest $leaves $x]
    $iterm connect $net
    if {[$net getName] ni $tap_nets} {
      lappend tap_nets [$net getName]
    }
  }
}

# south band leaves
# Under a leaf with enough south band pins, they get a leaf of their own at their middle,
# driven by the node above that leaf, so that no leaf tree spans the strip and the band.
# Fewer pins join the strip leaf, since a small tree would end early.
set index 0
foreach leaf $leaves {
  lassign $leaf leaf_x leaf_net
  set name [$leaf_net getName]
  if {![info exists band_loads($name)]} {
    continue
  }
  set count [llength $band_loads($name)]
  if {$count < $band_leaf_minimum} {
    foreach iterm $band_loads($name) {
      $iterm connect $leaf_net
    }
    puts "flow: $count south band pins join [$leaf_net getName]"
    continue
  }
  set x 0.0
  set y 0.0
  foreach iterm $band_loads($name) {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  set net [trunk_buffer clock_band_$index [expr {$x / $count}] [expr {$y / $count}] [nearest $band_nodes $leaf_x]]
  incr index
  foreach iterm $band_loads($name) {
    $iterm connect $net
  }
  lappend tap_nets [$net getName]
  puts "flow: south band leaf [$net getName] drives $count pins"
}
lappend tap_nets {*}$column_leaf_nets
foreach inst [concat $lane_gates $entry_gates $inner_gates] {
  lappend tap_nets [[[$inst findITerm GCLK] getNet] getName]
}
lappend tap_nets [$test_mux_output getName]

# test clock trunk
# pclk comes down the ring channel under its pin to the strip and on to the mux. Over
# the west column it comes down to a buffer beside the mux.
set test_root [trunk_buffer test_clock_root [pin_x $test_clock] $root_y $test_net]
if {[in_column $mux_x $mux_y]} {
  set test_strip [trunk_buffer test_clock_feed $mux_x $mux_y $test_root]
} else {
  set test_strip [trunk_buffer test_clock_strip [pin_x $test_clock] $trunk_y $test_root]
}
foreach iterm $test_loads {
  $iterm connect $test_strip
}

# drop feeds that no load took
set kept_cells {}
foreach cell $trunk_cells {
  set output [[$cell findITerm X] getNet]
  if {[llength [$output getITerms]] > 1} {
    lappend kept_cells $cell
    continue
  }
  puts "flow: trunk cell [$cell getName] has no load and is removed"
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}
set trunk_cells $kept_cells

$clock_net setSigType CLOCK
$test_net setSigType CLOCK
global_connect
detailed_placement
foreach cell $trunk_cells {
  $cell setPlacementStatus FIRM
  $cell setDoNotTouch 1
  lassign [$cell getLocation] x y
  puts [format "flow: trunk cell %-20s at %8.2f %8.2f" [$cell getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# size the column's risers
# Each riser takes the size that brings its leaves' inputs nearest the strip leaves' at
# the slow corner on placement estimates, so that the column's longer wires need no pad.
# The sizes are tried on every riser at once, since the risers barely load each other.
if {[llength $column_risers] > 0} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set strip_inputs [get_pins clock_branch_${trunk_levels}_*/A]
  set riser_cells [lmap entry $column_risers {$block findInst [string range [[lindex $entry 1] getName] 0 end-4]}]
  foreach cell $riser_cells {
    $cell setDoNotTouch 0
  }
  set best [dict create]
  foreach master $column_riser_masters {
    foreach cell $riser_cells {
      $cell swapMaster [[ord::get_db] findMaster $master]
    }
    estimate_parasitics -placement
    set target [pins_mean $strip_inputs]
    foreach cell $riser_cells {
      set leaf_inputs {}
      foreach iterm [[[$cell findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match clock_column_\[0-9\]* [[$iterm getInst] getName]]} {
          lappend leaf_inputs [get_pins [[$iterm getInst] getName]/A]
        }
      }
      set off [expr {[pins_mean $leaf_inputs] - $target}]
      puts [format "flow: riser %s as %s: its leaves' inputs %+.3f ns from the strip leaves' %.3f ns" [$cell getName] \
        [string map {sky130_fd_sc_hd__ {}} $master] $off $target]
      if {![dict exists $best [$cell getName]] || abs($off) < abs([lindex [dict get $best [$cell getName]] 1])} {
        dict set best [$cell getName] [list $master $off]
      }
    }
  }
  foreach cell $riser_cells {
    lassign [dict get $best [$cell getName]] master off
    $cell swapMaster [[ord::get_db] findMaster $master]
    $cell setDoNotTouch 1
    set line [format "column riser %s takes %s, its leaves' inputs %+.3f ns from the strip leaves'" [$cell getName] \
      [string map {sky130_fd_sc_hd__ {}} $master] $off]
    puts $summary $line
    puts "flow: $line"
  }
  unset_propagated_clock [all_clocks]
}

# tree cells
# The clock-only cells are freed for the tree alone.
set allowed_file [open [file dirname $::env(FLOW_DONT_USE)]/allowed.txt]
set clock_buffers [lsearch -all -inline -regexp [split [string trim [read $allowed_file]] "\n"] $clock_buffer_pattern]
close $allowed_file
set clock_only_file [open [file dirname $::env(FLOW_DONT_USE)]/clock_only.txt]
set clock_only [split [string trim [read $clock_only_file]] "\n"]
close $clock_only_file
puts "flow: tree cells $clock_buffers"

# build the trees
estimate_parasitics -placement
unset_dont_use $clock_only
# Options that only the router's own tree builder takes come from its hook in the
# folder that FLOW_HOOKS names, if any.
set tree_options {}
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/cts.tcl]} {
  source $::env(FLOW_HOOKS)/cts.tcl
}
# Build the tree without non-default rules. Its estimate prices every wire by the
# default rule, and the widely spaced root nets of run 008 arrived up to 0.06 ns early
# once routed.
clock_tree_synthesis -clk_nets $tap_nets -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none {*}$tree_options
set_dont_use $clock_only

# lift the entry gates behind the lane gates
# The builder took them as registers of their lane gate's tree. They move up to a feed
# of their own on the output of that tree's first cell, so that their trees start about
# a level below the lane tree's first cell rather than below its last, and pads on the
# lane tree leave them alone. Cells of the lane tree left with no load go.
# Gates of one lane further apart than the span take a feed for each group by place.
set inner_group [dict create]
set lane_inner [dict create]
foreach inst $inner_gates {
  lassign [$inst getLocation] x y
  dict lappend lane_inner $lane_nets([$inst getName]) [list $x $y $inst]
}
dict for {lane_net gates} $lane_inner {
  set groups [expr {$inner_feed_span > 0 ? [split_span $gates [expr {$inner_feed_span * $dbu}]] : [list $gates]}]
  for {set index 0} {$index < [llength $groups]} {incr index} {
    foreach gate [lindex $groups $index] {
      dict set inner_group [lindex $gate 2] $index
    }
  }
}
set lifted 0
set inner_feeds [dict create]
foreach inst $inner_gates {
  set lane_net [$block findNet $lane_nets([$inst getName])]
  set first {}
  foreach iterm [$lane_net getITerms] {
    if {[$iterm isInputSignal] && [repeater [$iterm getInst]]} {
      set first [$iterm getInst]
    }
  }
  if {$first eq {}} {
    puts "flow: no tree cell under $lane_nets([$inst getName]) for [$inst getName]"
    continue
  }
  set key [list [$first getName] [dict get $inner_group $inst]]
  if {![dict exists $inner_feeds $key]} {
    lassign [$first getLocation] first_x first_y
    set feed [trunk_buffer clock_inner_feed_[dict size $inner_feeds] $first_x $first_y [[$first findITerm X] getNet]]
    dict set inner_feeds $key $feed
  }
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect [dict get $inner_feeds $key]
  incr lifted
  while {$old_net ne [[$first findITerm X] getNet]} {
    set loads 0
    set driver {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads > 0 || $driver eq {} || ![repeater $driver]} {
      break
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $next
  }
}
# Each feed stands the share of the way from the lane tree's first cell to its gates.
foreach {key feed} $inner_feeds {
  set cell [$block findInst [string range [$feed getName] 0 end-4]]
  lassign [sink_middle $feed] middle_x middle_y
  lassign [[$block findInst [lindex $key 0]] getLocation] first_x first_y
  $cell setLocation [expr {round($first_x + $inner_feed_share * ($middle_x - $first_x))}] \
    [expr {round($first_y + $inner_feed_share * ($middle_y - $first_y))}]
  $cell setDoNotTouch 1
}
puts "flow: $lifted entry gates lifted to the first level of their lane gate's tree"

# constraints behind the tree
# Port delays count from the mean arrival at the registers once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
# even out the branches
# Branches are evened out here on placement estimates, and again by the routing stage
# on global routes.
set branch_estimate placement
# Each branch is its net, the pin or net at its root, and whether it is the mux's.
set branches {}
foreach name $tap_nets {
  set net [$block findNet $name]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[[$driver getMaster] getName] eq $clock_gate_master && [lane_tree_first $driver] ne {}} {
    set first_net [[[lane_tree_first $driver] findITerm X] getNet]
    lappend branches [list [$first_net getName] net:[$first_net getName] 0]
  } elseif {[[$driver getMaster] getName] eq $clock_gate_master} {
    lappend branches [list $name [$driver getName]/CLK 0]
  } elseif {$driver eq $test_mux} {
    lappend branches [list $name [$driver getName]/$test_mux_clock_pin 1]
  } else {
    lappend branches [list $name net:$name 0]
  }
}

set branches [pad_branches $branches clock_pad "branch pad"]
set_placement_padding -masters $tie_master -left $tie_padding -right $tie_padding
detailed_placement
report_branches $branches "after the tree"
clock_summary "after the tree" $clock_report
corner_summary "after the tree"

# repair at both corners
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
estimate_parasitics -placement
corner_summary "after setup repair"
repair_timing -hold -hold_margin $hold_margin
estimate_parasitics -placement
corner_summary "after hold repair"

# legalize
detailed_placement
check_placement -verbose
write_db $flow_dir/6_cts.odb

# timing after the tree
estimate_parasitics -placement
clock_summary "clock tree" $clock_report
corner_summary "clock tree"
sram_balance "clock tree" $sram_masters
close $summary
set timing_report $report_dir/6_cts_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock -digits 3 > $timing_report
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock -digits 3 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_cts_limits.rpt
report_design_area > $report_dir/6_cts_area.rpt
report_cell_usage -verbose >> $report_dir/6_cts_area.rpt
