# Clock branches and their pads

# The builder balances each branch alone, and its trees differ with their pins' count and
# spread, while the pins of one branch arrive within a few tens of picoseconds. A branch
# that ends early gets a clock buffer at its root, of the size that brings it nearest the
# latest branch. The test clock mux's branch is measured through its clk input, with
# test_mode held at 1, since the shift mode gives the pclk registers clk through it.
# A branch is its net, the pin or net at its root, and whether it is the mux's.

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

proc branch_mean {net} {
  set total 0.0
  set count 0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      # A gate's clock pin heads a branch of its own.
      if {[[$inst getMaster] getName] eq $::clock_gate_master} {
        continue
      }
      if {[repeater $inst] && ![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
        continue
      }
      set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
  }
  return [expr {$count > 0 ? $total / $count : 0.0}]
}

# Returns each branch's mean arrival at the slow corner, as a dict from its net's name,
# on the estimate that branch_estimate names (placement or global_routing).
proc branch_means {branches} {
  estimate_parasitics -$::branch_estimate
  set means [dict create]
  foreach branch $branches {
    lassign $branch name root test
    if {!$test} {
      dict set means $name [branch_mean [$::block findNet $name]]
    }
  }
  set_case_analysis 1 [get_ports $::test_mode_port]
  foreach branch $branches {
    lassign $branch name root test
    if {$test} {
      dict set means $name [branch_mean [$::block findNet $name]]
    }
  }
  unset_case_analysis [get_ports $::test_mode_port]
  return $means
}

# Returns the pins that a pad at a branch's root drives: the one pin, or every load of
# the net but the clock gates, which head branches of their own. The trunk's cells are
# kept as placed, so a pad goes before the loads.
proc root_pins {root} {
  if {![string match net:* $root]} {
    return [get_pins $root]
  }
  set pins {}
  foreach iterm [[$::block findNet [string range $root 4 end]] getITerms] {
    if {[$iterm isInputSignal] && ![heads_gate [$iterm getInst]]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# Tells whether a cell is a clock gate, or a buffer whose loads all lead to clock gates
# (a pad or a feed in front of them).
proc heads_gate {inst} {
  if {[[$inst getMaster] getName] eq $::clock_gate_master} {
    return 1
  }
  if {![repeater $inst]} {
    return 0
  }
  set loads 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      if {![heads_gate [$iterm getInst]]} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}

# Inserts a pad of a master at a branch's root and returns it.
proc insert_pad {root master name} {
  set pad [insert_buffer -buffer_cell $master -load_pins [root_pins $root] -buffer_name $name -net_name ${name}_net]
  return [$::block findInst [get_full_name $pad]]
}

# Takes a pad out again, its loads back on its input net.
proc remove_pad {pad} {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {$iterm ne [$pad findITerm X]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

# Returns the branch whose tree holds a branch's root, found up through repeaters from
# the root's net, or nothing. A gate behind a lane gate may hang inside the lane gate's
# tree. Pads at a branch's root leave the loads that lead to clock gates alone, so a
# branch reached through such a load is no parent.
proc parent_branch {branch names} {
  set root [lindex $branch 1]
  if {[string match net:* $root]} {
    return {}
  }
  set slash [string last / $root]
  set via [$::block findInst [string range $root 0 [expr {$slash - 1}]]]
  set net [[$via findITerm [string range $root [expr {$slash + 1}] end]] getNet]
  while {$net ne "NULL"} {
    if {[dict exists $names [$net getName]]} {
      return [expr {[heads_gate $via] ? {} : [$net getName]}]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![repeater $driver]} {
      return {}
    }
    set via $driver
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Pads the branches that end early, in rounds, and returns the branches with their
# roots moved below the new pads. New pads are named from the prefix and kept. Each
# size is tried on every early branch at once, since a pad at one branch's root barely
# loads another's. A branch inside another's tree moves with that tree's pads, so a pad
# at the outer branch may bring none of its inner branches past the latest branch, and
# the inner branches are padded in rounds of their own once the outer ones are done. A
# size whose slew at the pad, with the pads of the other early branches in place, passes
# the trim's bound is not taken.
proc pad_branches {branches prefix label} {
  global pad_rounds pad_tolerance pad_masters
  set pad_index 0
  set pads {}
  set names [dict create]
  foreach branch $branches {
    dict set names [lindex $branch 0] 1
  }
  set inner [dict create]
  set children [dict create]
  foreach branch $branches {
    set parent [parent_branch $branch $names]
    if {$parent ne {}} {
      dict set inner [lindex $branch 0] 1
      dict lappend children $parent [lindex $branch 0]
    }
  }
  foreach pass {outer inner} {
    for {set round 1} {$round <= $pad_rounds} {incr round} {
      set means [branch_means $branches]
      set target [tcl::mathfunc::max {*}[dict values $means]]
      set latest [lindex [lsort -stride 2 -index 1 -real -decreasing $means] 0]
      puts [format "flow: %s %s round %d: latest branch %s, %.3f ns on average" $label $pass $round $latest $target]

      # An outer branch is as early as the latest of it and its inner branches.
      set early {}
      set watched {}
      foreach branch $branches {
        set name [lindex $branch 0]
        if {[dict exists $inner $name] != ($pass eq "inner")} {
          continue
        }
        set group [list $name]
        if {$pass eq "outer" && [dict exists $children $name]} {
          lappend group {*}[dict get $children $name]
        }
        set short [tcl::mathfunc::min {*}[lmap member $group {expr {$target - [dict get $means $member]}}]]
        if {$short >= $pad_tolerance} {
          lappend early [list $branch $group]
          set best($name) [list {} $short]
          lappend watched {*}[lmap member $group {lsearch -inline -exact -index 0 $branches $member}]
        }
      }
      if {[llength $early] == 0} {
        break
      }

      # try each size on all early branches and keep the one that ends nearest the target
      # without passing it
      foreach master $pad_masters {
        set trials {}
        foreach entry $early {
          lappend trials [insert_pad [lindex $entry 0 1] $master ${prefix}_trial_[llength $trials]]
        }
        set trial_means [branch_means $watched]
        foreach entry $early pad $trials {
          lassign $entry branch group
          set name [lindex $branch 0]
          set left [tcl::mathfunc::min {*}[lmap member $group {expr {$target - [dict get $trial_means $member]}}]]
          set slew [tcl::mathfunc::max [get_property [get_pins [$pad getName]/A] slew_max] [get_property [get_pins [$pad getName]/X] slew_max]]
          if {$left > -0.01 && $left < [lindex $best($name) 1] && $slew < $::trim_slew_limit} {
            set best($name) [list $master $left]
          }
          remove_pad $pad
        }
      }

      set padded 0
      set placed {}
      foreach entry $early {
        lassign $entry branch group
        lassign $branch name root test
        lassign $best($name) master left
        if {$master eq {}} {
          continue
        }
        set pad [insert_pad $root $master ${prefix}_$pad_index]
        lappend pads $pad
        if {[string match net:* $root]} {
          set index [lsearch -exact $branches $branch]
          lset branches $index 1 net:[[[$pad findITerm X] getNet] getName]
        }
        incr pad_index
        incr padded
        lappend placed [list $entry $pad $master $left]
      }

      # Take out the pads whose branch, or an inner branch of it, now ends past the
      # target. Pads on one feed load it together, which a trial of one size on all
      # of them does not show.
      set after [branch_means $watched]
      foreach item $placed {
        lassign $item entry pad master left
        lassign $entry branch group
        set name [lindex $branch 0]
        set over [tcl::mathfunc::max {*}[lmap member $group {expr {[dict get $after $member] - $target}}]]
        if {$over > $pad_tolerance} {
          if {[string match net:* [lindex $branch 1]]} {
            set index [lsearch -exact -index 0 $branches $name]
            lset branches $index 1 [lindex $branch 1]
          }
          remove_pad $pad
          set pads [lsearch -all -inline -not -exact $pads $pad]
          incr padded -1
          set line [format "%s %s round %d: %s would end %.3f ns late with a %s pad, left unpadded" $label $pass $round $name \
            $over [string map {sky130_fd_sc_hd__ {}} $master]]
        } else {
          set line [format "%s %s round %d: %s ends %.3f ns early, %s leaves %.3f ns" $label $pass $round $name \
            [expr {$target - [dict get $means $name]}] [string map {sky130_fd_sc_hd__ {}} $master] $left]
        }
        puts $::summary $line
        puts "flow: $line"
      }
      if {$padded <= 0} {
        break
      }
    }
  }
  foreach pad $pads {
    $pad setDoNotTouch 1
  }
  return $branches
}

# Writes each branch's mean arrival to the summary.
proc report_branches {branches label} {
  set means [branch_means $branches]
  foreach branch $branches {
    set name [lindex $branch 0]
    set line [format "%s: branch %-40s %6.3f ns on average at the slow corner" $label $name [dict get $means $name]]
    puts $::summary $line
    puts "flow: $line"
  }
  set values [dict values $means]
  set line [format "%s: branch means from %.3f to %.3f ns" $label [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  puts $::summary $line
  puts "flow: $line"
}

# Returns the cell and net at the end of a run of pads below a net.
proc below_pads {net} {
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![heads_gate [$iterm getInst]]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match clock_*pad_* [[lindex $loads 0] getName]]} {
      return [list $loads $net]
    }
    set net [[[lindex $loads 0] findITerm X] getNet]
  }
}

# Returns the first cell of a lane gate's tree, where the gates behind it hang, or
# nothing for a gate with no gate behind it.
proc lane_tree_first {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![repeater [lindex $loads 0]]} {
    return {}
  }
  set first [lindex $loads 0]
  foreach iterm [[[$first findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [heads_gate [$iterm getInst]]} {
      return $first
    }
  }
  return {}
}

# Finds the branches of a built tree: the trunk's leaves, south band leaves and west
# column leaves, the clock gates, and the test clock mux behind its feed. A lane gate's
# branch starts below the first cell of its tree, beside the gates behind it.
proc clock_branches {} {
  set leaf_pattern "^clock_(branch_${::trunk_levels}|band|column)_\[0-9\]+\$"
  set branches {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $::clock_gate_master} {
      set first [lane_tree_first $inst]
      if {$first eq {}} {
        lappend branches [list [[[$inst findITerm GCLK] getNet] getName] $name/CLK 0]
      } else {
        set net [[$first findITerm X] getNet]
        lassign [below_pads $net] loads root
        lappend branches [list [$net getName] net:[$root getName] 0]
      }
    } elseif {[regexp $leaf_pattern $name]} {
      set net [[$inst findITerm X] getNet]
      lassign [below_pads $net] loads root
      lappend branches [list [$net getName] net:[$root getName] 0]
    } elseif {$name eq "clock_mux_feed"} {
      lassign [below_pads [[$inst findITerm X] getNet]] loads root
      set mux [lindex $loads 0]
      foreach iterm [$mux getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend branches [list [[$iterm getNet] getName] [$mux getName]/$::test_mux_clock_pin 1]
        }
      }
    }
  }
  return $branches
}

# Returns the cell whose size sets a branch's delay at its root: its last pad, or the
# builder's first cell where the branch has no pad, or nothing.
proc root_cell {root} {
  if {[string match net:* $root]} {
    set net [$::block findNet [string range $root 4 end]]
  } else {
    set slash [string last / $root]
    set inst [$::block findInst [string range $root 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $root [expr {$slash + 1}] end]] getNet]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clock_*pad_* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  if {![string match net:* $root]} {
    return {}
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [repeater [lindex $loads 0]] && ![[lindex $loads 0] isDoNotTouch]} {
    return [lindex $loads 0]
  }
  return {}
}

# Resizes the root cell of each branch that still ends early to the size that brings it
# nearest the latest branch without passing it, where its output slew stays in bounds.
# A pad adds about 0.2 ns at the least, so this takes the rest. As with the pads, each
# size is tried on every early branch at once.
proc trim_branches {branches label} {
  global trim_masters trim_rounds pad_tolerance trim_slew_limit
  set names [dict create]
  foreach branch $branches {
    dict set names [lindex $branch 0] 1
  }
  set children [dict create]
  foreach branch $branches {
    set parent [parent_branch $branch $names]
    if {$parent ne {}} {
      dict lappend children $parent [lindex $branch 0]
    }
  }
  for {set round 1} {$round <= $trim_rounds} {incr round} {
    set means [branch_means $branches]
    set target [tcl::mathfunc::max {*}[dict values $means]]

    # A branch is as early as the latest of it and its inner branches.
    set early {}
    set watched {}
    foreach branch $branches {
      lassign $branch name root test
      set group [list $name]
      if {[dict exists $children $name]} {
        lappend group {*}[dict get $children $name]
      }
      set short [tcl::mathfunc::min {*}[lmap member $group {expr {$target - [dict get $means $member]}}]]
      set cell [root_cell $root]
      if {$short < $pad_tolerance || $cell eq {}} {
        continue
      }
      lappend early [list $branch $cell [$cell getMaster] [$cell isDoNotTouch] $group]
      set best($name) [list [$cell getMaster] $short]
      lappend watched {*}[lmap member $group {lsearch -inline -exact -index 0 $branches $member}]
      $cell setDoNotTouch 0
    }
    if {[llength $early] == 0} {
      break
    }

    # try each size on all early branches at once
    foreach master $trim_masters {
      foreach entry $early {
        [lindex $entry 1] swapMaster [[ord::get_db] findMaster $master]
      }
      set trial [branch_means $watched]
      foreach entry $early {
        lassign $entry branch cell old kept group
        set name [lindex $branch 0]
        set left [tcl::mathfunc::min {*}[lmap member $group {expr {$target - [dict get $trial $member]}}]]
        set slew [get_property [get_pins [$cell getName]/X] slew_max]
        if {$left > -0.01 && $left < [lindex $best($name) 1] && $slew < $trim_slew_limit} {
          set best($name) [list [$cell getMaster] $left]
        }
      }
    }
    foreach entry $early {
      lassign $entry branch cell old kept group
      $cell swapMaster [lindex $best([lindex $branch 0]) 0]
    }

    # Put back the old size where a branch, or an inner branch of it, now ends past
    # the target, since cells on one feed load it together.
    set after [branch_means $watched]
    set changed 0
    foreach entry $early {
      lassign $entry branch cell old kept group
      set name [lindex $branch 0]
      lassign $best($name) master left
      set over [tcl::mathfunc::max {*}[lmap member $group {expr {[dict get $after $member] - $target}}]]
      if {$over > $pad_tolerance} {
        $cell swapMaster $old
        set master $old
      }
      $cell setDoNotTouch $kept
      if {$master ne $old} {
        incr changed
        set line [format "%s round %d: %s ends %.3f ns early, %s %s to %s leaves %.3f ns" $label $round $name \
          [expr {$target - [dict get $means $name]}] [$cell getName] [string map {sky130_fd_sc_hd__ {}} [$old getName]] \
          [string map {sky130_fd_sc_hd__ {}} [$master getName]] $left]
        puts $::summary $line
        puts "flow: $line"
      }
    }
    if {$changed == 0} {
      break
    }
  }
}
