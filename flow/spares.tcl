# Spare cell groups

source flow/settings/spares.tcl
source flow/settings/scan.tcl
source flow/settings/place.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# nets the spares connect to
# The flops take the clock net that the tree starts from, behind any port buffer. The
# stitch stage moves those near the APB units to pclk, once their cells are placed.
set clock_net [[$block findBTerm $spare_clock_port] getNet]
while {$clock_net ne "NULL"} {
  set loads {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    break
  }
  set inst [[lindex $loads 0] getInst]
  set outputs {}
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    } elseif {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  if {$inputs != 1 || [llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
    break
  }
  set clock_net [[lindex $outputs 0] getNet]
}
if {$clock_net eq "NULL"} {
  error "flow: no net on port $spare_clock_port"
}
set enable_net [$block findNet $scan_enable]
if {$enable_net eq "NULL"} {
  error "flow: no net $scan_enable"
}
puts "flow: spare flops clocked by [$clock_net getName], scan enable [$enable_net getName]"

# group masters
set tie [$db findMaster $spare_tie_master]
if {$tie eq "NULL"} {
  error "flow: no master $spare_tie_master"
}
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_gap [expr {$tie_padding * $site_step}]
set members {}
foreach {kind name count} $spare_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "flow: no master $name"
  }
  for {set index 1} {$index <= $count} {incr index} {
    lappend members [list ${kind}_$index $master [$master getWidth] 0]
  }
}
set tie_member [list ${spare_tie_kind}_1 $tie [$tie getWidth] $tie_gap]

# Deals the cells out to the rows, widest first, and puts the tie cell in the middle of the
# narrowest row, so that its padding faces other spares.
for {set row 0} {$row < $spare_group_rows} {incr row} {
  set row_cells($row) {}
  set row_width($row) 0
}
foreach member [lsort -integer -decreasing -index 2 $members] {
  set narrowest 0
  for {set row 1} {$row < $spare_group_rows} {incr row} {
    if {$row_width($row) < $row_width($narrowest)} {
      set narrowest $row
    }
  }
  lappend row_cells($narrowest) $member
  incr row_width($narrowest) [lindex $member 2]
}
set narrowest 0
for {set row 1} {$row < $spare_group_rows} {incr row} {
  if {$row_width($row) < $row_width($narrowest)} {
    set narrowest $row
  }
}
set row_cells($narrowest) [linsert $row_cells($narrowest) [expr {[llength $row_cells($narrowest)] / 2}] $tie_member]
incr row_width($narrowest) [expr {[$tie getWidth] + 2 * $tie_gap}]

# rows and what already sits on them
foreach row [$block getRows] {
  set bounds [$row getBBox]
  lappend segments([$bounds yMin]) [list [$bounds xMin] [$bounds xMax] [$row getOrient]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set bounds [$inst getBBox]
  for {set y [$bounds yMin]} {$y < [$bounds yMax]} {incr y $row_step} {
    lappend taken($y) [list [$bounds xMin] [$bounds xMax]]
  }
}

# macros with their halo, and blockages
set keep_out {}
set halo [expr {round(($macro_halo + $spare_macro_clearance) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bounds [$inst getBBox]
    lappend keep_out [list [expr {[$bounds xMin] - $halo}] [expr {[$bounds yMin] - $halo}] [expr {[$bounds xMax] + $halo}] [expr {[$bounds yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set bounds [$blockage getBBox]
  lappend keep_out [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
}

proc overlaps {x0 y0 x1 y1 boxes} {
  foreach bounds $boxes {
    lassign $bounds box_x0 box_y0 box_x1 box_y1
    if {$x0 < $box_x1 && $box_x0 < $x1 && $y0 < $box_y1 && $box_y0 < $y1} {
      return 1
    }
  }
  return 0
}

# Finds the first site at or after x where the cell and its gap stay clear of placed cells
# on the row segment, or returns an empty list.
proc free_site {y x width gap segment} {
  lassign $segment segment_x0 segment_x1
  set x [expr {$segment_x0 + int(ceil(($x - $segment_x0) / double($::site_step))) * $::site_step}]
  while {$x + $width + $gap <= $segment_x1} {
    set clear 1
    if {[info exists ::taken($y)]} {
      foreach span $::taken($y) {
        lassign $span span_x0 span_x1
        if {$x - $gap < $span_x1 && $span_x0 < $x + $width + $gap} {
          set clear 0
          set x [expr {$segment_x0 + int(ceil(($span_x1 + $gap - $segment_x0) / double($::site_step))) * $::site_step}]
          break
        }
      }
    }
    if {$clear} {
      return $x
    }
  }
  return {}
}

# Returns the cell places of a group around a point, or an empty list where it does not fit.
proc group_places {center_x center_y} {
  set bottom [expr {$center_y - $::spare_group_rows * $::row_step / 2}]
  set y {}
  foreach candidate [array names ::segments] {
    if {$y eq "" || abs($candidate - $bottom) < abs($y - $bottom)} {
      set y $candidate
    }
  }
  set places {}
  for {set row 0} {$row < $::spare_group_rows} {incr row} {
    set x [expr {$center_x - $::row_width($row) / 2}]
    set segment {}
    if {[info exists ::segments($y)]} {
      foreach candidate $::segments($y) {
        lassign $candidate segment_x0 segment_x1
        if {$segment_x0 <= $x && $x + $::row_width($row) <= $segment_x1} {
          set segment $candidate
        }
      }
    }
    if {$segment eq ""} {
      return {}
    }
    foreach member $::row_cells($row) {
      lassign $member suffix master width gap
      set x [free_site $y [expr {$x + $gap}] $width $gap $segment]
      if {$x eq ""} {
        return {}
      }
      lappend places [list $suffix $master $x $y [lindex $segment 2]]
      set x [expr {$x + $width + $gap}]
    }
    incr y $::row_step
  }
  return $places
}

# grid over the core
# The grid is centred on the core less its edge margin, with enough points to reach it.
set core [$block getCoreArea]
set margin [expr {round($spare_edge_margin * $dbu)}]
set pitch [expr {round($spare_pitch * $dbu)}]
set inner_x0 [expr {[$core xMin] + $margin}]
set inner_y0 [expr {[$core yMin] + $margin}]
set inner_x1 [expr {[$core xMax] - $margin}]
set inner_y1 [expr {[$core yMax] - $margin}]
set columns [expr {int(ceil(($inner_x1 - $inner_x0) / double($pitch)))}]
set grid_rows [expr {int(ceil(($inner_y1 - $inner_y0) / double($pitch)))}]
set first_x [expr {($inner_x0 + $inner_x1 - ($columns - 1) * $pitch) / 2}]
set first_y [expr {($inner_y0 + $inner_y1 - ($grid_rows - 1) * $pitch) / 2}]
puts [format "flow: spare grid of %d x %d points at %.0f um, first at %.1f %.1f um" $columns $grid_rows $spare_pitch [expr {$first_x / double($dbu)}] [expr {$first_y / double($dbu)}]]

# place the groups
# A point is skipped where the group's outline, before it steps around taps, meets a
# macro halo or a blockage, and again where the placed cells do.
set half_width 0
for {set row 0} {$row < $spare_group_rows} {incr row} {
  set half_width [expr {max($half_width, $row_width($row) / 2)}]
}
set half_height [expr {$spare_group_rows * $row_step / 2}]
set groups 0
set skipped(macro_or_blockage) 0
set skipped(edge) 0
set skipped(no_room) 0
set spare_area 0
# A blocked grid point takes the nearest clear place within spare_shift of it, so that the
# logic beside the macros keeps a group near it.
set shift_step [expr {round($spare_shift_step * $dbu)}]
set offsets {{0 0}}
for {set distance $shift_step} {$distance <= round($spare_shift * $dbu)} {incr distance $shift_step} {
  lappend offsets [list $distance 0] [list -$distance 0] [list 0 $distance] [list 0 -$distance]
}
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  for {set column 0} {$column < $columns} {incr column} {
    set found {}
    set reason macro_or_blockage
    foreach offset $offsets {
      set center_x [expr {$first_x + $column * $pitch + [lindex $offset 0]}]
      set center_y [expr {$first_y + $grid_row * $pitch + [lindex $offset 1]}]
      if {[overlaps [expr {$center_x - $half_width}] [expr {$center_y - $half_height}] [expr {$center_x + $half_width}] [expr {$center_y + $half_height}] $keep_out]} {
        continue
      }
      set places [group_places $center_x $center_y]
      if {$places eq ""} {
        set reason no_room
        continue
      }

      # check the box of the group
      set x0 [lindex $places 0 2]
      set y0 [lindex $places 0 3]
      set x1 $x0
      set y1 $y0
      foreach place $places {
        lassign $place suffix master x y
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x + [$master getWidth])}]
        set y1 [expr {max($y1, $y + [$master getHeight])}]
      }
      if {[overlaps $x0 $y0 $x1 $y1 $keep_out]} {
        continue
      }
      if {$x0 < $inner_x0 || $y0 < $inner_y0 || $x1 > $inner_x1 || $y1 > $inner_y1} {
        set reason edge
        continue
      }
      set found $places
      break
    }
    if {$found eq ""} {
      incr skipped($reason)
      continue
    }
    set places $found

    # make the cells
    set group [format %03d $groups]
    set low [odb::dbNet_create $block spare_${group}_lo]
    set high [odb::dbNet_create $block spare_${group}_hi]
    foreach place $places {
      lassign $place suffix master x y orientation
      set inst [odb::dbInst_create $block $master spare_${group}_$suffix]
      $inst setOrient $orientation
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set bounds [$inst getBBox]
      if {[$bounds xMin] != $x || [$bounds yMin] != $y} {
        error "flow: [$inst getName] landed at [$bounds xMin] [$bounds yMin], not $x $y"
      }
      lappend taken($y) [list $x [expr {$x + [$master getWidth]}]]
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]

      # tie the inputs
      if {$master eq $tie} {
        [$inst findITerm HI] connect $high
        [$inst findITerm LO] connect $low
        continue
      }
      array unset flop_pin
      if {[$inst findITerm SCD] ne "NULL"} {
        array set flop_pin $spare_flop_pins
        set output [odb::dbNet_create $block spare_${group}_${suffix}_q]
        [$inst findITerm Q] connect $output
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        switch -- [expr {[info exists flop_pin($pin)] ? $flop_pin($pin) : "low"}] {
          clock {$iterm connect $clock_net}
          scan_enable {$iterm connect $enable_net}
          own_output {$iterm connect $output}
          high {$iterm connect $high}
          low {$iterm connect $low}
        }
      }
    }
    incr groups
  }
}

# figures
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match spare_* [$inst getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
if {$groups == 0} {
  error "flow: no spare group placed"
}
puts "flow: spare grid skipped $skipped(macro_or_blockage) points on macros or blockages, $skipped(edge) at the core edge, $skipped(no_room) without room on the rows"
puts [format "flow: %d spare groups of %d cells, %.0f um2, %.2f%% of the other %.0f um2 of standard cells" \
  $groups [expr {[llength $members] + 1}] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
