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
set trunk_cells {}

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
# Level 1 stands a quarter of the core's width from the middle, and each further level
# halves the step, so that the leaves split the strip into equal slices.
set width [$core dx]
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
foreach node $level_inputs([expr {$trunk_levels - 1}]) {
  lassign $node x input
  lappend band_nodes [list $x [trunk_buffer clock_band_feed_[llength $band_nodes] $x $trunk_y $input]]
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
foreach node $level_inputs([expr {$trunk_levels - 1}]) {
  lassign $node x input
  lappend band_entry_nodes [list $x [trunk_buffer clock_band_entry_feed_[llength $band_entry_nodes] $x $trunk_y $input]]
}
set entry_feeds {}
foreach inst $entry_gates {
  lassign [gate_to_registers $inst] gate_x gate_y sinks
  if {$gate_x eq {}} {
    continue
  }
  if {$gate_y >= $strip_bottom} {
    lappend entry_feeds [list $inst [nearest $entry_nodes $gate_x]]
  } else {
    lappend entry_feeds [list $inst [nearest $band_entry_nodes $gate_x]]
  }
}
puts $summary "[llength $entry_feeds] entry gates hang on the entry feeds beside the leaves"

# test clock mux feed
# The mux's clk input takes a feed of its own on the first level's output. The mux, the
# feed's long wire to it and the tree of the APB registers behind it take about a level
# more than a band leaf.
lassign [$test_mux getLocation] mux_x mux_y
set mux_feed [trunk_buffer clock_mux_feed $mux_x $trunk_y [nearest $level_nodes(1) $mux_x]]

# hang the loads on the trunk
# Registers and memories of the strip hang on the nearest leaf. A lane gate takes its
# feed and an entry gate its slice's entry feed. The test clock mux takes its own feed.
set tap_nets {}
foreach iterm $clock_loads {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  if {[[$inst getMaster] getName] eq $clock_gate_master} {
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
foreach inst [concat $lane_gates $entry_gates $inner_gates] {
  lappend tap_nets [[[$inst findITerm GCLK] getNet] getName]
}
lappend tap_nets [$test_mux_output getName]

# test clock trunk
# pclk comes down the ring channel under its pin to the strip and on to the mux.
set test_root [trunk_buffer test_clock_root [pin_x $test_clock] $root_y $test_net]
set test_strip [trunk_buffer test_clock_strip [pin_x $test_clock] $trunk_y $test_root]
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
  if {![dict exists $inner_feeds [$first getName]]} {
    lassign [$first getLocation] first_x first_y
    set feed [trunk_buffer clock_inner_feed_[dict size $inner_feeds] $first_x $first_y [[$first findITerm X] getNet]]
    dict set inner_feeds [$first getName] $feed
  }
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect [dict get $inner_feeds [$first getName]]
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
foreach {first feed} $inner_feeds {
  set cell [$block findInst [string range [$feed getName] 0 end-4]]
  lassign [sink_middle $feed] middle_x middle_y
  $cell setLocation $middle_x $middle_y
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
