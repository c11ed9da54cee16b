# Clock levels below the trunk

proc clock_gate {inst} {
  return [string match $::clock_gate_pattern [[$inst getMaster] getName]]
}

# Returns the net on a cell's output pin.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Returns the registers' and memories' clock pins on a net, as lists of the pin, its
# place and its weight, in the order of the cells' names. Gates, tree cells and the test
# clock mux head levels of their own.
proc level_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set block_cell [[$inst getMaster] isBlock]
    if {[clock_gate $inst] || (!$block_cell && [repeater $inst]) || $inst eq $::test_mux} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [$inst getLocation] x y
    }
    lappend sinks [list [$inst getName]/[[$iterm getMTerm] getName] $x $y [expr {$block_cell ? $::sram_sink_weight : 1}] $iterm]
  }
  return [lsort -index 0 $sinks]
}

proc sinks_weight {sinks} {
  set weight 0
  foreach sink $sinks {
    incr weight [lindex $sink 3]
  }
  return $weight
}

# Returns the width and height of the sinks' box, in database units.
proc sinks_span {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Returns the weighted middle of the sinks.
proc sinks_middle {sinks} {
  set x 0.0
  set y 0.0
  set total 0
  foreach sink $sinks {
    lassign $sink name sink_x sink_y weight
    set x [expr {$x + $weight * $sink_x}]
    set y [expr {$y + $weight * $sink_y}]
    incr total $weight
  }
  return [list [expr {round($x / $total)}] [expr {round($y / $total)}]]
}

# Cuts the sinks into parts of about equal weight, across the longer side of their box
# each time.
proc split_sinks {sinks parts} {
  if {$parts <= 1 || [llength $sinks] <= 1} {
    return [list $sinks]
  }
  lassign [sinks_span $sinks] width height
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set first_parts [expr {$parts / 2}]
  set share [expr {[sinks_weight $sinks] * double($first_parts) / $parts}]
  set weight 0
  set cut 0
  foreach sink $sorted {
    if {$cut > 0 && $weight + [lindex $sink 3] / 2.0 > $share} {
      break
    }
    incr weight [lindex $sink 3]
    incr cut
  }
  set cut [expr {min($cut, [llength $sorted] - 1)}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
    [split_sinks [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

# Groups the sinks by place, each group at most the weight and its box at most the span
# on either side.
proc group_sinks {sinks max_weight max_span} {
  set parts [expr {int(ceil([sinks_weight $sinks] / double($max_weight)))}]
  set pending [split_sinks $sinks $parts]
  set groups {}
  set limit [expr {round($max_span * $::dbu)}]
  while {[llength $pending] > 0} {
    set group [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength $group] > 1 && [tcl::mathfunc::max {*}[sinks_span $group]] > $limit} {
      set pending [concat [split_sinks $group 2] $pending]
    } else {
      lappend groups $group
    }
  }
  return [merge_small $groups [expr {$max_weight * $::merge_share}] [expr {$max_weight * 1.5}] [expr {round(1.25 * $limit)}]]
}

# Joins each group lighter than the least weight to the nearest group that it leaves
# under the most weight and span, lightest first. A light group would end early behind
# a lightly loaded level or cluster cell, which no size can slow enough. A light group
# that no neighbour can take stays as it is.
proc merge_small {groups least most span} {
  set alone {}
  while {1} {
    set light -1
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      set weight [sinks_weight $group]
      if {$weight < $least && [lsearch -exact $alone [lindex $group 0 0]] < 0
          && ($light < 0 || $weight < [sinks_weight [lindex $groups $light]])} {
        set light $index
      }
    }
    if {$light < 0} {
      return $groups
    }
    set group [lindex $groups $light]
    lassign [sinks_middle $group] x y
    set nearest -1
    set distance inf
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set other [lindex $groups $index]
      if {$index == $light || [sinks_weight $other] + [sinks_weight $group] > $most
          || [tcl::mathfunc::max {*}[sinks_span [concat $other $group]]] > $span} {
        continue
      }
      lassign [sinks_middle $other] other_x other_y
      set gap [expr {hypot($other_x - $x, $other_y - $y)}]
      if {$gap < $distance} {
        set distance $gap
        set nearest $index
      }
    }
    if {$nearest < 0} {
      lappend alone [lindex $group 0 0]
      continue
    }
    lset groups $nearest [concat [lindex $groups $nearest] $group]
    set groups [lreplace $groups $light $light]
  }
}

# Places a tree cell of a master at a point, drives it from a net, moves the sinks onto
# its output and returns the cell.
proc tree_cell {name master point input sinks} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set half_width [expr {[[$cell getMaster] getWidth] / 2}]
  lassign $point x y
  $cell setLocation [expr {$x - $half_width}] $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$cell findITerm X] connect $output
  foreach sink $sinks {
    set iterm [lindex $sink 4]
    $iterm disconnect
    $iterm connect $output
  }
  return $cell
}

# Returns the cluster buffer's master for a weight of sinks.
proc cluster_master {weight} {
  foreach {limit master} $::cluster_masters {
    if {$weight <= $limit} {
      return $master
    }
  }
  return [lindex $::cluster_masters end]
}

# Hangs the sinks of a net on cluster buffers, each with a bounded weight and box.
# A cluster buffer stands part of the way from its driver to its sinks' middle, so that
# the wire to the sinks hangs on the buffer more than on the weaker gate.
proc build_clusters {net reach} {
  $net setSigType CLOCK
  set sinks [level_sinks $net]
  if {[llength $sinks] == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] driver_x driver_y
    }
  }
  set count 0
  foreach group [group_sinks $sinks $::cluster_max_weight $::cluster_max_span] {
    set name clock_cluster_$::tree_cell_index
    incr ::tree_cell_index
    lassign [sinks_middle $group] x y
    set point [list [expr {round($driver_x + $reach * ($x - $driver_x))}] [expr {round($driver_y + $reach * ($y - $driver_y))}]]
    tree_cell $name [cluster_master [sinks_weight $group]] $point $net $group
    incr count
  }
  return $count
}

# Groups a net's sinks by place into level groups, each behind a level buffer that
# drives the group's cluster buffers.
proc build_levels {net} {
  set sinks [level_sinks $net]
  if {[llength $sinks] == 0} {
    return [list 0 0]
  }
  set levels 0
  set clusters 0
  foreach group [group_sinks $sinks $::level_max_weight $::level_max_span] {
    set name clock_level_$::tree_cell_index
    incr ::tree_cell_index
    set cell [tree_cell $name $::level_master [sinks_middle $group] $net $group]
    incr levels
    incr clusters [build_clusters [[$cell findITerm X] getNet] $::level_cluster_reach]
  }
  return [list $levels $clusters]
}

# balancing
# A unit is a cell at the sixth place, a level buffer or a gate that no other gate
# hangs on, with the cluster buffers on its output. Each unit's level cell and each
# cluster buffer take the size that brings their registers' mean arrival at the slow
# corner nearest the latest unit's, without passing it.

proc tree_units {} {
  set units {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$::block getInsts]] {
    set name [$inst getName]
    if {![string match clock_level_* $name] && ![clock_gate $inst]} {
      continue
    }
    set clusters {}
    set lane 0
    foreach iterm [[output_net $inst] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match clock_cluster_* [$load getName]]} {
        lappend clusters $load
      } elseif {[string match clock_lane_* [$load getName]]} {
        set lane 1
      }
    }
    if {!$lane && [llength $clusters] > 0} {
      lappend units [list $inst $clusters]
    }
  }
  return $units
}

# Returns each lane gate with the cluster buffers of the units behind its two buffers.
proc lane_groups {units} {
  set groups [dict create]
  foreach unit $units {
    lassign $unit cell clusters
    set pin [expr {[clock_gate $cell] ? "CLK" : "A"}]
    set above {}
    foreach iterm [[[$cell findITerm $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set above [$iterm getInst]
      }
    }
    if {$above eq {} || ![string match clock_lane_* [$above getName]]} {
      continue
    }
    foreach iterm [[[$above findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [clock_gate [$iterm getInst]]} {
        dict lappend groups [[$iterm getInst] getName] {*}$clusters
      }
    }
  }
  set result {}
  foreach name [lsort [dict keys $groups]] {
    lappend result [list [$::block findInst $name] [dict get $groups $name]]
  }
  return $result
}

# Returns the latest cluster mean of a group of clusters.
proc group_latest {group means} {
  set values [lsearch -all -inline -not -exact [lmap cluster [lindex $group 1] {dict get $means [$cluster getName]}] {}]
  return [expr {[llength $values] > 0 ? [tcl::mathfunc::max {*}$values] : {}}]
}

# Returns each band gate feed with the cluster buffers of the gates on it.
proc feed_groups {units} {
  set groups [dict create]
  foreach unit $units {
    lassign $unit cell clusters
    if {![clock_gate $cell]} {
      continue
    }
    foreach iterm [[[$cell findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match clock_band_gate_feed_* [[$iterm getInst] getName]]} {
        dict lappend groups [[$iterm getInst] getName] {*}$clusters
      }
    }
  }
  set result {}
  foreach name [lsort [dict keys $groups]] {
    lappend result [list [$::block findInst $name] [dict get $groups $name]]
  }
  return $result
}

# Returns the mean slow arrival at the clock pins on a cluster buffer's output.
proc cluster_mean {cluster} {
  set total 0.0
  set count 0
  foreach iterm [[[$cluster findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count > 0 ? $total / $count : {}}]
}

# Returns each cluster's mean as a dict from its name, on the estimate that
# tree_estimate names. The test clock mux's branch is read with test_mode at 1, where it
# passes clk.
proc cluster_means {clusters {inputs {}}} {
  estimate_parasitics -$::tree_estimate
  set_case_analysis 1 [get_ports $::test_mode_port]
  set means [dict create]
  foreach cluster $clusters {
    dict set means [$cluster getName] [cluster_mean $cluster]
  }
  foreach cell $inputs {
    dict set means in:[$cell getName] [get_property [get_pins [unit_input $cell]] arrival_max_rise]
  }
  unset_case_analysis [get_ports $::test_mode_port]
  return $means
}

proc unit_mean {unit means} {
  set values [lmap cluster [lindex $unit 1] {dict get $means [$cluster getName]}]
  set values [lsearch -all -inline -not -exact $values {}]
  if {[llength $values] == 0} {
    return {}
  }
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Returns the masters a cell may take: clock buffers for a buffer, gates of its kind for
# a gate.
proc size_choices {cell} {
  if {[clock_gate $cell]} {
    set base [regsub {_[0-9]+$} [[$cell getMaster] getName] {}]
    return [lmap drive $::gate_drives {set master ${base}_$drive}]
  }
  if {[string match clock_cluster_* [$cell getName]]} {
    return $::cluster_sizes
  }
  return $::tree_masters
}

# Tries each size on every cell of a list at once and keeps, for each cell, the size
# whose mean (a script over the means dict) ends nearest the target without passing it
# by more than the tolerance, and whose output slew stays under the bound.
proc size_cells {cells clusters measure target} {
  set best [dict create]
  set choices [dict create]
  foreach cell $cells {
    dict set best [$cell getName] [list [[$cell getMaster] getName] inf]
    foreach master [size_choices $cell] {
      dict lappend choices $master $cell
    }
  }
  set masters [lsort -unique [concat {*}[lmap cell $cells {size_choices $cell}]]]
  set original [dict create]
  set baseline [cluster_means $clusters $cells]
  foreach cell $cells {
    dict set original [$cell getName] [[$cell getMaster] getName]
    set value [apply $measure $cell $baseline]
    if {$value ne {} && $value < $target + $::tree_tolerance} {
      dict set best [$cell getName] [list [[$cell getMaster] getName] [expr {abs($target - $value) - $::tree_hysteresis}]]
    }
  }
  foreach step [lsort -integer [lsort -unique [lmap master $masters {regsub {.*_} $master {}}]]] {
    set trial {}
    foreach cell $cells {
      foreach master [size_choices $cell] {
        if {[regsub {.*_} $master {}] == $step} {
          $cell swapMaster [[ord::get_db] findMaster $master]
          lappend trial $cell
        }
      }
    }
    if {[llength $trial] == 0} {
      continue
    }
    set means [cluster_means $clusters $trial]
    foreach cell $trial {
      set value [apply $measure $cell $means]
      if {$value eq {}} {
        continue
      }
      # Count the cell's own delay and what lies below it from its input's arrival
      # before the trial, since the trial moves its siblings' sizes and so its input.
      set name [$cell getName]
      set value [expr {$value - [dict get $means in:$name] + [dict get $baseline in:$name]}]
      set slew [get_property [get_pins [$cell getName]/[output_pin $cell]] slew_max]
      set gap [expr {abs($target - $value)}]
      if {$value < $target + $::tree_tolerance && $slew < $::tree_slew_limit && $gap < [lindex [dict get $best [$cell getName]] 1]} {
        dict set best [$cell getName] [list [[$cell getMaster] getName] $gap]
      }
    }
  }
  set changed 0
  foreach cell $cells {
    set master [lindex [dict get $best [$cell getName]] 0]
    $cell swapMaster [[ord::get_db] findMaster $master]
    if {$master ne [dict get $original [$cell getName]]} {
      incr changed
    }
  }
  return $changed
}

proc output_pin {cell} {
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
}

# Sizes the upper cells (lane gates, band gate feeds and pads), the level cells and the
# cluster buffers, in rounds, against the latest unit's mean. Units still early past the
# pad threshold then get a pad where pads are allowed, and the rounds run again.
proc balance_tree {label allow_pads} {
  set units [tree_units]
  set clusters [concat {*}[lmap unit $units {lindex $unit 1}]]
  set levels [lmap unit $units {lindex $unit 0}]
  set unit_by_cell [dict create]
  foreach unit $units {
    dict set unit_by_cell [[lindex $unit 0] getName] $unit
  }
  set means [cluster_means $clusters]
  set unit_means [lsearch -all -inline -not -exact [lmap unit $units {unit_mean $unit $means}] {}]
  set target [tcl::mathfunc::max {*}$unit_means]
  tree_line [format "%s: unit means %.3f to %.3f ns, target %.3f ns" $label [tcl::mathfunc::min {*}$unit_means] $target $target]
  size_rounds $label $units $clusters $levels $unit_by_cell $target
  if {$allow_pads} {
    report_units "$label sized"
    if {[llength [pad_units $units $clusters $target $label]] > 0} {
      size_rounds "$label after pads" $units $clusters $levels $unit_by_cell $target
    }
  }
  set means [cluster_means $clusters]
  set unit_means [lsearch -all -inline -not -exact [lmap unit $units {unit_mean $unit $means}] {}]
  set cluster_values [lsearch -all -inline -not -exact [dict values $means] {}]
  tree_line [format "%s: unit means %.3f to %.3f ns, cluster means %.3f to %.3f ns" $label \
    [tcl::mathfunc::min {*}$unit_means] [tcl::mathfunc::max {*}$unit_means] \
    [tcl::mathfunc::min {*}$cluster_values] [tcl::mathfunc::max {*}$cluster_values]]
  return $units
}

proc size_rounds {label units clusters levels unit_by_cell target} {
  set uppers [concat [lane_groups $units] [feed_groups $units] [pad_groups $units]]
  set upper_cells [lmap group $uppers {lindex $group 0}]
  set upper_by_cell [dict create]
  foreach group $uppers {
    dict set upper_by_cell [[lindex $group 0] getName] $group
  }
  foreach cell [concat $upper_cells $levels $clusters] {
    $cell setDoNotTouch 0
  }

  # level cells and pads against the target, the cluster buffers held
  set upper_measure [list {cell means} "group_latest \[dict get [list $upper_by_cell] \[\$cell getName\]\] \$means"]
  set level_measure [list {cell means} "unit_mean \[dict get [list $unit_by_cell] \[\$cell getName\]\] \$means"]
  for {set round 1} {$round <= $::tree_rounds} {incr round} {
    set changed [size_cells $upper_cells $clusters $upper_measure $target]
    incr changed [size_cells $levels $clusters $level_measure $target]
    set means [cluster_means $clusters]
    set unit_means [lsearch -all -inline -not -exact [lmap unit $units {unit_mean $unit $means}] {}]
    tree_line [format "%s round %d: %d level cells resized, unit means %.3f to %.3f ns" $label $round $changed \
      [tcl::mathfunc::min {*}$unit_means] [tcl::mathfunc::max {*}$unit_means]]
    if {$changed == 0} {
      break
    }
  }

  # cluster buffers against their own unit's mean
  # Each cluster is brought toward its unit's mean, not the target, so that it narrows
  # the unit and leaves the units' balance to the level cells.
  if {!$::cluster_sizing} {
    foreach cell [concat $upper_cells $levels $clusters] {
      $cell setDoNotTouch 1
    }
    return
  }
  set means [cluster_means $clusters]
  set unit_of [dict create]
  foreach unit $units {
    set mean [unit_mean $unit $means]
    foreach cluster [lindex $unit 1] {
      dict set unit_of [$cluster getName] $mean
    }
  }
  set cluster_measure [list {cell means} "expr {\[dict get \$means \[\$cell getName\]\] eq {} ? {} : \[dict get \$means \[\$cell getName\]\] - \[dict get [list $unit_of] \[\$cell getName\]\] + $target}"]
  set changed [size_cells $clusters $clusters $cluster_measure [expr {$target + $::cluster_allowance}]]
  set means [cluster_means $clusters]
  set unit_means [lsearch -all -inline -not -exact [lmap unit $units {unit_mean $unit $means}] {}]
  tree_line [format "%s: %d cluster buffers resized, unit means %.3f to %.3f ns" $label $changed \
    [tcl::mathfunc::min {*}$unit_means] [tcl::mathfunc::max {*}$unit_means]]
  foreach cell [concat $upper_cells $levels $clusters] {
    $cell setDoNotTouch 1
  }
}

# Returns each pad with the cluster buffers of the unit behind it.
proc pad_groups {units} {
  set result {}
  foreach unit $units {
    lassign $unit cell clusters
    foreach iterm [[[$cell findITerm [expr {[clock_gate $cell] ? "CLK" : "A"}]] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match clock_pad_* [[$iterm getInst] getName]]} {
        lappend result [list [$iterm getInst] $clusters]
      }
    }
  }
  return $result
}

# Returns the pin at a unit's input.
proc unit_input {cell} {
  return [$cell getName]/[expr {[clock_gate $cell] ? "CLK" : "A"}]
}

# Pads each unit that still ends more than the pad threshold early: a clock buffer at its
# input, of the size that brings it nearest the target without passing it. Each size is
# tried on every such unit at once. Returns the pads.
proc pad_units {units clusters target label} {
  set means [cluster_means $clusters]
  set early {}
  foreach unit $units {
    set mean [unit_mean $unit $means]
    if {$mean ne {} && $target - $mean > $::pad_threshold} {
      lappend early $unit
      set best([[lindex $unit 0] getName]) [list {} [expr {$target - $mean}]]
    }
  }
  if {[llength $early] == 0} {
    return {}
  }
  foreach unit $early {
    [lindex $unit 0] setDoNotTouch 0
  }
  foreach master $::tree_masters {
    set trials {}
    foreach unit $early {
      set pad [insert_buffer -buffer_cell $master -load_pins [get_pins [unit_input [lindex $unit 0]]] \
        -buffer_name clock_pad_trial_[llength $trials] -net_name clock_pad_trial_[llength $trials]_net]
      lappend trials [$::block findInst [get_full_name $pad]]
    }
    set trial_means [cluster_means $clusters]
    foreach unit $early pad $trials {
      set name [[lindex $unit 0] getName]
      set mean [unit_mean $unit $trial_means]
      set slew [get_property [get_pins [$pad getName]/X] slew_max]
      if {$mean ne {} && $mean < $target + $::tree_tolerance && $slew < $::tree_slew_limit && abs($target - $mean) < [lindex $best($name) 1]} {
        set best($name) [list $master [expr {abs($target - $mean)}]]
      }
      remove_pad $pad
    }
  }
  set pads {}
  foreach unit $early {
    set name [[lindex $unit 0] getName]
    lassign $best($name) master left
    if {$master eq {}} {
      continue
    }
    set pad [insert_buffer -buffer_cell $master -load_pins [get_pins [unit_input [lindex $unit 0]]] \
      -buffer_name clock_pad_$::tree_cell_index -net_name clock_pad_${::tree_cell_index}_net]
    incr ::tree_cell_index
    set pad [$::block findInst [get_full_name $pad]]
    [[$pad findITerm X] getNet] setSigType CLOCK
    $pad setDoNotTouch 1
    lappend pads $pad
    tree_line [format "%s: pad %s before %s leaves %.3f ns" $label [string map {sky130_fd_sc_hd__ {}} $master] $name $left]
  }
  tree_line "$label: [llength $pads] pads"
  return $pads
}

proc tree_line {line} {
  puts $::summary $line
  puts "flow: $line"
}

# Returns the kind of a unit's sinks, from the trunk cell above it through any pad.
proc unit_kind {cell} {
  set gate [clock_gate $cell]
  set net [[$cell findITerm [expr {$gate ? "CLK" : "A"}]] getNet]
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match clock_pad_* [$driver getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set name [expr {$driver eq {} ? {} : [$driver getName]}]
  switch -glob $name {
    clock_entry_feed_* {return entry-gated}
    clock_band_gate_feed_* {return band-gated}
    clock_branch_* {return strip}
    clock_band_* {return band}
    clock_mux_leaf {return mux}
    clock_lane_* {return [expr {$gate ? "double-gated" : "lane"}]}
  }
  return other
}

# Writes each unit's level cell, size, cluster count and mean arrival, and the clusters'
# range, to the summary.
proc report_units {label} {
  set units [tree_units]
  set clusters [concat {*}[lmap unit $units {lindex $unit 1}]]
  set means [cluster_means $clusters]
  foreach unit $units {
    lassign $unit cell unit_clusters
    set values [lsearch -all -inline -not -exact [lmap cluster $unit_clusters {dict get $means [$cluster getName]}] {}]
    if {[llength $values] == 0} {
      continue
    }
    set input [[$cell findITerm [expr {[clock_gate $cell] ? "CLK" : "A"}]] getNet]
    tree_line [format "%s: unit %-60s %-10s %-12s on %-28s %2d clusters, mean %.3f ns, clusters %.3f to %.3f ns" $label [$cell getName] \
      [string map {sky130_fd_sc_hd__ {}} [[$cell getMaster] getName]] [unit_kind $cell] [$input getName] [llength $unit_clusters] \
      [unit_mean $unit $means] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
