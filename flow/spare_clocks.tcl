# Spare flops on pclk

source flow/settings/spares.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# net behind the test clock mux
set mux [$block findInst $spare_pclk_mux]
if {$mux eq "NULL"} {
  error "flow: no test clock mux $spare_pclk_mux"
}
set pclk_net NULL
foreach iterm [$mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set pclk_net [$iterm getNet]
  }
}
if {$pclk_net eq "NULL"} {
  error "flow: the output of $spare_pclk_mux drives no net"
}

# add the reset synchronizers
# Their test muxes take the reset port on one input and the test mode port on the select.
foreach {variable port} [list reset_net $spare_test_reset_port mode_net $spare_test_mode_port] {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "flow: no net on port $port"
  }
  set $variable [$bterm getNet]
}
set units $spare_pclk_units
foreach iterm [$reset_net getITerms] {
  set inst [$iterm getInst]
  foreach other [$inst getITerms] {
    if {[$other getNet] eq $mode_net && [$other isInputSignal]} {
      set name [string map {\\ {}} [$inst getName]]
      lappend units [string range $name 0 [expr {[string last . $name] - 1}]]
    }
  }
}
set units [lsort -unique $units]

# cells of the units
foreach unit $units {
  set places($unit) {}
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach unit $units {
    if {[string first $unit. $name] == 0} {
      set bounds [$inst getBBox]
      lappend places($unit) [list [expr {([$bounds xMin] + [$bounds xMax]) / 2.0}] [expr {([$bounds yMin] + [$bounds yMax]) / 2.0}]]
    }
  }
}
foreach unit $units {
  if {[llength $places($unit)] == 0} {
    error "flow: no cells in $unit"
  }
}

# centres of the spare groups
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    set bounds [$inst getBBox]
    lappend members($group) $inst
    lappend centres($group) [list [expr {([$bounds xMin] + [$bounds xMax]) / 2.0}] [expr {([$bounds yMin] + [$bounds yMax]) / 2.0}]]
  }
}

# move the near groups' flops to pclk
set reach [expr {$spare_pclk_reach * $dbu}]
set moved_groups 0
set moved_flops 0
foreach unit $units {
  set near($unit) 0
}
foreach group [lsort [array names members]] {
  set x [expr {[tcl::mathop::+ {*}[lmap place $centres($group) {lindex $place 0}]] / [llength $centres($group)]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $centres($group) {lindex $place 1}]] / [llength $centres($group)]}]
  set close 0
  foreach unit $units {
    foreach place $places($unit) {
      if {hypot([lindex $place 0] - $x, [lindex $place 1] - $y) <= $reach} {
        incr near($unit)
        set close 1
        break
      }
    }
  }
  if {!$close} {
    continue
  }
  foreach inst $members($group) {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      continue
    }
    $clock disconnect
    $clock connect $pclk_net
    incr moved_flops
  }
  incr moved_groups
}
if {$moved_flops == 0} {
  error "flow: no spare flop within $spare_pclk_reach um of $units"
}
foreach unit $units {
  puts [format "flow: %-20s %5d cells, %3d spare groups within %g um" $unit [llength $places($unit)] $near($unit) $spare_pclk_reach]
}
puts "flow: $moved_flops spare flops in $moved_groups groups clocked by [$pclk_net getName], the output of $spare_pclk_mux"
