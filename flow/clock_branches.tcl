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
# the net. The trunk's cells are kept as placed, so a pad goes before the loads.
proc root_pins {root} {
  if {![string match net:* $root]} {
    return [get_pins $root]
  }
  set pins {}
  foreach iterm [[$::block findNet [string range $root 4 end]] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# Pads the branches that end early, in rounds, and returns the branches with their
# roots moved below the new pads. New pads are named from the prefix and kept.
proc pad_branches {branches prefix label} {
  global pad_rounds pad_tolerance pad_masters
  set pad_index 0
  set pads {}
  for {set round 1} {$round <= $pad_rounds} {incr round} {
    set means [branch_means $branches]
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set padded 0
    foreach branch $branches {
      lassign $branch name root test
      set short [expr {$target - [dict get $means $name]}]
      if {$short < $pad_tolerance} {
        continue
      }
      # Try each size and keep the one that ends nearest the target without passing it.
      set best {}
      set best_short $short
      foreach master $pad_masters {
        set pad [insert_buffer -buffer_cell $master -load_pins [root_pins $root] -buffer_name ${prefix}_$pad_index -net_name ${prefix}_${pad_index}_net]
        set pad [$::block findInst [get_full_name $pad]]
        set trial [branch_means [list $branch]]
        set left [expr {$target - [dict get $trial $name]}]
        if {$left > -0.01 && $left < $best_short} {
          set best $master
          set best_short $left
        }
        # take the trial out again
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
      if {$best eq {}} {
        continue
      }
      set pad [insert_buffer -buffer_cell $best -load_pins [root_pins $root] -buffer_name ${prefix}_$pad_index -net_name ${prefix}_${pad_index}_net]
      set pad [$::block findInst [get_full_name $pad]]
      lappend pads $pad
      if {[string match net:* $root]} {
        set index [lsearch -exact $branches $branch]
        lset branches $index 1 net:[[[$pad findITerm X] getNet] getName]
      }
      incr pad_index
      incr padded
      set line [format "%s round %d: %s ends %.3f ns early, %s leaves %.3f ns" $label $round $name $short [string map {sky130_fd_sc_hd__ {}} $best] $best_short]
      puts $::summary $line
      puts "flow: $line"
    }
    if {$padded == 0} {
      break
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
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match clock_*pad_* [[lindex $loads 0] getName]]} {
      return [list $loads $net]
    }
    set net [[[lindex $loads 0] findITerm X] getNet]
  }
}

# Finds the branches of a built tree: the trunk's leaves and south band leaves, the
# lane clock gates, and the test clock mux behind its feed.
proc clock_branches {} {
  set leaf_pattern "^clock_(branch_${::trunk_levels}|band)_\[0-9\]+\$"
  set branches {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $::clock_gate_master} {
      lappend branches [list [[[$inst findITerm GCLK] getNet] getName] $name/CLK 0]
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
# A pad adds about 0.2 ns at the least, so this takes the rest.
proc trim_branches {branches label} {
  global trim_masters trim_rounds pad_tolerance trim_slew_limit
  for {set round 1} {$round <= $trim_rounds} {incr round} {
    set means [branch_means $branches]
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set changed 0
    foreach branch $branches {
      lassign $branch name root test
      set short [expr {$target - [dict get $means $name]}]
      set cell [root_cell $root]
      if {$short < $pad_tolerance || $cell eq {}} {
        continue
      }
      set old [$cell getMaster]
      set kept [$cell isDoNotTouch]
      $cell setDoNotTouch 0
      set best $old
      set best_short $short
      foreach master $trim_masters {
        if {$master eq [$old getName]} {
          continue
        }
        $cell swapMaster [[ord::get_db] findMaster $master]
        set trial [branch_means [list $branch]]
        set left [expr {$target - [dict get $trial $name]}]
        set slew [get_property [get_pins [$cell getName]/X] slew_max]
        if {$left > -0.01 && $left < $best_short && $slew < $trim_slew_limit} {
          set best [$cell getMaster]
          set best_short $left
        }
      }
      $cell swapMaster $best
      $cell setDoNotTouch $kept
      if {$best ne $old} {
        incr changed
        set line [format "%s round %d: %s ends %.3f ns early, %s %s to %s leaves %.3f ns" $label $round $name $short \
          [$cell getName] [string map {sky130_fd_sc_hd__ {}} [$old getName]] [string map {sky130_fd_sc_hd__ {}} [$best getName]] $best_short]
        puts $::summary $line
        puts "flow: $line"
      }
    }
    if {$changed == 0} {
      break
    }
  }
}
