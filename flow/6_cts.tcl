# Clock tree and repair at both corners

source flow/corners.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/corner_reports.tcl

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

# Tells whether a cell has one signal input and one output, as a buffer or an inverter.
proc repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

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

# bring each lane clock gate to its registers
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} {
    continue
  }
  set output [$inst findITerm GCLK]
  set middle [sink_middle [$output getNet]]
  if {$middle eq {}} {
    continue
  }
  lassign $middle middle_x middle_y sinks
  lassign [$inst getLocation] gate_x gate_y
  set distance [expr {hypot($middle_x - $gate_x, $middle_y - $gate_y) / $dbu}]
  set line [format "clock gate %s drives %d pins, %.0f um from their middle" [$inst getName] $sinks $distance]
  puts $summary $line
  puts "flow: $line"
  if {$distance > $gate_distance_limit} {
    $inst setLocation $middle_x $middle_y
    incr moved
  }
}
if {$moved > 0} {
  detailed_placement
  puts "flow: $moved clock gates moved to their registers"
}

# clock trunk
# The root buffer stands under the clk pin, and the trunk runs straight down that ring
# channel to the loader strip and along it to a spine buffer in the middle of the die,
# from which the builder grows the tree. The trunk is placed by hand and kept, so it adds the same delay to
# every sink and never detours round a memory.
source flow/settings/floorplan.tcl
source flow/macros.tcl
set clock_bterm [$block findBTerm $trunk_clock]
set clock_net [$clock_bterm getNet]
set pin_box [$clock_bterm getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set spine_x [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set ring_top [[[lindex $lane_rings 0 1] getBBox] yMax]
set plane_bottom [[[lindex $lane_planes 0 1] getBBox] yMin]
set root_y [expr {([[$block getCoreArea] yMax] + $ring_top) / 2}]
set spine_y [expr {(round($south_band_height * $dbu) + $plane_bottom) / 2}]
set trunk_cells {}
set stops [list [list clock_root $root_y]]
for {set repeater 1} {$repeater <= $trunk_repeaters} {incr repeater} {
  lappend stops [list clock_trunk_$repeater [expr {$root_y + ($spine_y - $root_y) * $repeater / ($trunk_repeaters + 1)}]]
}
lappend stops [list clock_spine $spine_y]

# Moves every load of the clock port to the spine's net, then chains the trunk from the port.
# Each net takes its driver's name with _net, since a netlist may not give a wire and a
# cell one name.
set spine_net [odb::dbNet_create $block clock_spine_net]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $spine_net
}
set trunk_master_cell [[ord::get_db] findMaster $trunk_master]
set upstream $clock_net
foreach stop $stops {
  lassign $stop name y
  set cell [odb::dbInst_create $block $trunk_master_cell $name]
  set half_width [expr {[$trunk_master_cell getWidth] / 2}]
  set x [expr {$name eq "clock_spine" ? $spine_x : $trunk_x}]
  $cell setLocation [expr {$x - $half_width}] [expr {round($y)}]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $upstream
  if {$name eq "clock_spine"} {
    set output $spine_net
  } else {
    set output [odb::dbNet_create $block ${name}_net]
  }
  [$cell findITerm X] connect $output
  $output setSigType CLOCK
  lappend trunk_cells $cell
  set upstream $output
}
$clock_net setSigType CLOCK
global_connect
detailed_placement
foreach cell $trunk_cells {
  $cell setPlacementStatus FIRM
  $cell setDoNotTouch 1
  lassign [$cell getLocation] x y
  puts [format "flow: trunk cell %-13s at %8.2f %8.2f" [$cell getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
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
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none {*}$tree_options
set_dont_use $clock_only

# constraints behind the tree
# Port delays count from the mean arrival at the registers once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_summary "after the tree" $clock_report
corner_summary "after the tree"

# repair at both corners
repair_design
estimate_parasitics -placement
repair_timing -setup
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
