# Global placement

source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
read_db $flow_dir/2_scan.odb
source flow/constraints.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
source flow/macros.tcl

# sort named cells into lane parts
# A lane's loaders and FIFOs and its stage of the input bus go south of its plane memory,
# and the rest of the lane into the column beside it. Other named cells are shared and
# stay in the south band.
set movable {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  lappend movable $inst
  set name [string map {\\ {}} [$inst getName]]
  set part($inst) ""
  for {set lane 0} {$lane < $lanes && $part($inst) eq ""} {incr lane} {
    if {[string first $lane_path($lane) $name] == 0} {
      set module [lindex [split [string range $name [string length $lane_path($lane)] end] "./"] 0]
      set part($inst) [expr {$module in $loader_members ? "loader_$lane" : "logic_$lane"}]
    }
    foreach pattern $slice_members {
      if {[string first [format $pattern $lane] $name] == 0} {
        set part($inst) "loader_$lane"
      }
    }
  }
  if {$part($inst) eq "" && $shared_arrangement eq "west_column"} {
    foreach member $output_members {
      if {[string first $member $name] == 0} {
        set part($inst) output
      }
    }
  }
  if {$part($inst) eq "" && [regexp {[.$]} $name]} {
    set part($inst) shared
  }
}

# Lists the cells that share a net of few pins with each unnamed cell.
set unnamed {}
foreach inst $movable {
  if {$part($inst) ne ""} {
    continue
  }
  lappend unnamed $inst
  set neighbours($inst) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > $label_fanout_limit} {
      continue
    }
    foreach pin $pins {
      if {[$pin getInst] ne $inst} {
        lappend neighbours($inst) [$pin getInst]
      }
    }
  }
}

# Gives unnamed logic the part that most of its neighbours have, pass by pass.
for {set pass 1} {$pass <= $label_passes} {incr pass} {
  set found {}
  foreach inst $unnamed {
    if {$part($inst) ne ""} {
      continue
    }
    set votes [dict create]
    foreach neighbour $neighbours($inst) {
      if {[info exists part($neighbour)] && $part($neighbour) ne ""} {
        dict incr votes $part($neighbour)
      }
    }
    if {[dict size $votes] > 0} {
      lappend found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  foreach {inst chosen} $found {
    set part($inst) $chosen
  }
  if {[llength $found] == 0} {
    break
  }
}

# area of each part
foreach inst $movable {
  set chosen [expr {$part($inst) eq "" ? "shared" : $part($inst)}]
  set part($inst) $chosen
  set master [$inst getMaster]
  if {![info exists area($chosen)]} {
    set area($chosen) 0.0
    set count($chosen) 0
  }
  set area($chosen) [expr {$area($chosen) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr count($chosen)
}
foreach chosen [lsort [array names area]] {
  puts [format "flow: %-9s %6d cells %9.0f um2" $chosen $count($chosen) $area($chosen)]
}

# lane and shared regions
# They steer global placement only and are removed after it, so that repair and
# legalization may put cells anywhere. Shared logic drawn north by its pins would land
# over the rings and be legalized into the ring channels, so it is held to the west and
# middle of the south band. A lane's loaders stand under its plane memory and the rest
# of the lane in the column east of it, so neither wraps a memory corner.
set core [$block getCoreArea]
if {$shared_arrangement eq "west_column"} {
  # The shared logic fills the west column, and the output registers stand over the
  # m_axis pins at the west end of the strip, which lane 0's loaders fill round them.
  set slices_west [[[lindex $banks 1] getBBox] xMax]
  set strip_bottom [$core yMin]
  set boxes(shared) [list [list [$core xMin] [$core yMin] $slices_west [$core yMax]]]
  set output_east $slices_west
  foreach bterm [$block getBTerms] {
    if {[string match $output_pins [$bterm getName]]} {
      set output_east [expr {max($output_east, [[$bterm getBBox] xMax] + round($output_reach * $dbu))}]
    }
  }
  set output_top [expr {[$core yMin] + round($output_height * $dbu)}]
  set boxes(output) [list [list $slices_west [$core yMin] $output_east $output_top]]
} else {
  set slices_west [$core xMin]
  set strip_bottom [expr {round($south_band_height * $dbu)}]
  set shared_east [expr {[[[lindex $banks 1] getBBox] xMax] + round($bank_gap * $dbu)}]
  set boxes(shared) [list [list [$core xMin] [$core yMin] $shared_east $strip_bottom]]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set ring [[lindex $lane_rings $lane 1] getBBox]
  set west [expr {$lane == 0 ? $slices_west : ([[[lindex $lane_rings [expr {$lane - 1}] 1] getBBox] xMax] + [$ring xMin]) / 2}]
  set east [expr {$lane == $lanes - 1 ? [$core xMax] : ([$ring xMax] + [[[lindex $lane_rings [expr {$lane + 1}] 1] getBBox] xMin]) / 2}]
  set plane [[lindex $lane_planes $lane 1] getBBox]
  if {$lane == 0 && [info exists boxes(output)]} {
    set boxes(loader_$lane) [list [list $west $output_top $east [$plane yMin]] [list $output_east $strip_bottom $east $output_top]]
  } else {
    set boxes(loader_$lane) [list [list $west $strip_bottom $east [$plane yMin]]]
  }
  set boxes(logic_$lane) [list [list [$plane xMax] [$plane yMin] $east [$ring yMin]]]
}
foreach chosen [lsort [array names boxes]] {
  set region [odb::dbRegion_create $block $chosen]
  $region setRegionType INCLUSIVE
  foreach box $boxes($chosen) {
    odb::dbBox_create $region {*}$box
  }
  set group($chosen) [odb::dbGroup_create $region $chosen]
}
foreach inst $movable {
  if {[info exists group($part($inst))]} {
    $group($part($inst)) addInst $inst
  }
}

# global placement
# The placer leaves the netlist alone. Its own buffering gave 30,000 repair cells and
# left clk 0.06 ns short, where repair after it gives 24,000 and meets clk. It judges
# congestion on global routes of the same reduced capacity as the router's.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_master -left $tie_padding -right $tie_padding
global_placement -timing_driven -routability_driven -routability_max_density $routability_max_density \
  -density $place_density -keep_resize_below_overflow 0 -random_seed $place_seed

# drop the regions
foreach chosen [lsort [array names boxes]] {
  foreach inst [$group($chosen) getInsts] {
    $group($chosen) removeInst $inst
  }
  odb::dbGroup_destroy $group($chosen)
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $flow_dir/3_place.odb
