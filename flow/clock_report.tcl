# Clock tree report of the routed layout

source flow/settings/design.tcl
source flow/settings/corners.tcl
source flow/settings/finish.tcl
set flow_dir $::env(FLOW_DIR)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set spef $::env(CLOCK_SPEF)
set report_file $::env(CLOCK_REPORT)

# pick the corner
# The typical corner has no extraction of the flow's own. Its session extracts one
# with the nominal rules when CLOCK_EXTRACT is 1.
set typical_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set typical_rules $rules_dir/rules.openrcx.sky130A.nom.calibre
switch $corner {
  slow {set liberty $cell_liberty}
  typical {set liberty $typical_liberty}
  fast {set liberty $fast_liberty}
  default {error "clock report: unknown corner $corner"}
}
if {$mode ni {func shift}} {
  error "clock report: unknown mode $mode"
}

# One corner per session. With several corners loaded, pin arrivals give the worst
# over all of them, so insertion delays and skews of different corners would mix.
read_liberty $liberty
foreach master $sram_masters {
  read_liberty $flow_dir/views/$master.lib
}
read_db $flow_dir/final.odb

# The self-test plants its faults in the loaded layout here.
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
  source $::env(CLOCK_EDIT)
}

# The sign-off constraints propagate the clocks only once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# parasitics
if {[info exists ::env(CLOCK_EXTRACT)] && $::env(CLOCK_EXTRACT) == 1} {
  extract_parasitics -ext_model_file $typical_rules
  write_spef $spef.part
  file rename -force $spef.part $spef
}
read_spef $spef

set report [open $report_file.part w]
puts $report "Clock tree report, mode $mode, corner $corner"
puts $report "layout $flow_dir/final.odb"
puts $report "liberty $liberty"
puts $report "parasitics $spef"
puts $report "constraints constraints/$mode.sdc"
puts "clock report: $mode mode at the $corner corner"

# Returns a time that the timer gives, or an empty string where a pin has no arrival.
proc arrival {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return {}
  }
  return $value
}

# Returns sink count, earliest early and latest late arrival and the spreads of the
# late and of the early arrivals, for a list of late and early pairs.
proc spread {pairs} {
  set lates [lsort -real [lmap pair $pairs {lindex $pair 0}]]
  set earlies [lsort -real [lmap pair $pairs {lindex $pair 1}]]
  if {[llength $lates] == 0} {
    return [list 0 - - - -]
  }
  set late_skew [expr {[lindex $lates end] - [lindex $lates 0]}]
  set early_skew [expr {[lindex $earlies end] - [lindex $earlies 0]}]
  return [list [llength $lates] [format %.3f [lindex $earlies 0]] [format %.3f [lindex $lates end]] \
    [format %.3f $late_skew] [format %.3f $early_skew]]
}

# SRAM clock pins and ports
# A macro's clock pins are those that its Liberty marks clock : true. Each data pin
# belongs to the clock pin that its setup, hold or clock-to-output arcs start from.
set sram_clock_pins [dict create]
set sram_instances [dict create]
foreach master $sram_masters {
  set instances [get_cells -quiet -filter "ref_name==$master" *]
  if {[llength $instances] == 0} {
    continue
  }
  set lib_cell [get_lib_cells -of_objects [lindex $instances 0]]
  set sram_clock_names [lmap lib_pin [get_lib_pins -quiet -of_objects $lib_cell -filter "is_clock==1"] {get_property $lib_pin name}]
  if {[llength $sram_clock_names] == 0} {
    error "clock report: $master has no clock pin in its Liberty"
  }
  set port_of [dict create]
  foreach arc_set [$lib_cell timing_arc_sets] {
    set from [[$arc_set from] name]
    set to [[$arc_set to] name]
    if {$from in $sram_clock_names && $to ni $sram_clock_names} {
      dict set port_of $to $from
    }
  }
  foreach instance $instances {
    dict set sram_instances [get_full_name $instance] 1
    foreach clock_name $sram_clock_names {
      set data_pins {}
      foreach pin [get_pins -of_objects $instance] {
        set lib_name [get_property $pin lib_pin_name]
        set bus [regsub {\[[0-9]+\]$} $lib_name {}]
        foreach key [list $lib_name $bus] {
          if {[dict exists $port_of $key] && [dict get $port_of $key] eq $clock_name} {
            lappend data_pins $pin
            break
          }
        }
      }
      dict set sram_clock_pins [get_full_name $instance]/$clock_name $data_pins
    }
  }
}
puts "clock report: [dict size $sram_clock_pins] SRAM clock pins from Liberty"

# collect the sinks of each clock
set clock_names {}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  lappend clock_names $name
  set falling [dict create]
  foreach pin [all_registers -fall_clock $clock -clock_pins] {
    dict set falling [get_full_name $pin] 1
  }
  set registers {}
  set memories {}
  set missing 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set pin_name [get_full_name $pin]
    # Memories launch on the falling edge and capture on the rising one, so the timer
    # counts them as fall-triggered. They are measured at the rising edge.
    set memory [dict exists $sram_clock_pins $pin_name]
    set edge [expr {!$memory && [dict exists $falling $pin_name] ? "fall" : "rise"}]
    set pair [list [arrival $pin arrival_max_$edge] [arrival $pin arrival_min_$edge]]
    if {[lsearch -exact $pair {}] >= 0} {
      incr missing
      continue
    }
    dict set arrivals $name $pin_name $pair
    if {$memory} {
      lappend memories $pin_name
    } else {
      lappend registers $pin_name
    }
  }
  dict set sinks $name registers $registers
  dict set sinks $name memories $memories
  dict set sinks $name missing $missing
  set propagated [expr {[get_property $clock is_propagated] ? "yes" : "no"}]
  set line [format "%-8s %8.3f %-10s %6d %9d %8d %10d" $name [get_property $clock period] $propagated \
    [expr {[llength $registers] + [llength $memories] + $missing}] [llength $registers] [llength $memories] $missing]
  lappend clock_lines $line
  puts "clock report: $line"
}

puts $report "\n== clocks"
puts $report [format "%-8s %8s %-10s %6s %9s %8s %10s" clock period propagated sinks registers memories no_arrival]
foreach line $clock_lines {
  puts $report $line
}

# Returns 0 where the arcs from one pin to another keep the sense of a clock, 1 where
# they invert it, and unknown where they do both or there is no arc.
proc arc_sense {from to} {
  if {[catch {get_timing_edges -from $from -to $to} edges]} {
    return unknown
  }
  set senses [lsort -unique [lmap edge $edges {get_property $edge sense}]]
  switch -- $senses {
    positive_unate {return 0}
    negative_unate {return 1}
    default {return unknown}
  }
}

# walk each tree from its source
# Sinks behind buffers and inverters belong to the group of the cell above them that
# is neither, a clock gate or the test clock mux, or else to the root. The walk stops
# at register pins and at outputs that the clock does not reach, and carries the sense
# of the clock from arc to arc.
set sense_of [dict create]
foreach name $clock_names {
  set clock [get_clocks $name]
  set queue {}
  foreach source [get_property $clock sources] {
    lappend queue [list $source root 0]
  }
  set seen [dict create]
  set tree_pins {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] driver group sense
    set queue [lrange $queue 1 end]
    # Antenna repair can hang a buffer with an open output on a clock net.
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] == 0 || $net eq "NULL" || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set pin_name [get_full_name $pin]
      lappend tree_pins $pin
      if {[get_property $pin is_register_clock]} {
        dict set group_of $name $pin_name $group
        dict set sense_of $name $pin_name $sense
        continue
      }
      set inst [get_cells -of_objects $pin]
      if {[dict exists $sram_instances [get_full_name $inst]] || ([get_property $inst is_sequential] && ![get_property $inst is_clock_gate])} {
        continue
      }
      if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
        set next $group
      } else {
        set next [get_full_name $inst]
      }
      foreach output [get_pins -of_objects $inst -filter "direction==output"] {
        if {$name in [lmap carried [get_property $output clocks] {get_property $carried name}]} {
          set arc [arc_sense $pin $output]
          set next_sense [expr {$sense eq "unknown" || $arc eq "unknown" ? "unknown" : $sense ^ $arc}]
          lappend tree_pins $output
          lappend queue [list $output $next $next_sense]
        }
      }
    }
  }
  dict set trees $name $tree_pins
}

# sense at the sinks
# A sink behind an odd number of inverting arcs takes the other edge of its clock, so
# the arrivals of this report would mix the two edges there.
puts $report "\n== sense"
puts $report [format "%-8s %9s %9s %8s %s" clock sinks inverted unknown first_pin]
foreach name $clock_names {
  set counts [dict create 0 0 1 0 unknown 0]
  set first -
  if {[dict exists $sense_of $name]} {
    dict for {pin_name sense} [dict get $sense_of $name] {
      dict incr counts $sense
      if {$sense ne "0" && $first eq "-"} {
        set first $pin_name
      }
    }
  }
  set reached [expr {[dict get $counts 0] + [dict get $counts 1] + [dict get $counts unknown]}]
  set line [format "%-8s %9d %9d %8d %s" $name $reached [dict get $counts 1] [dict get $counts unknown] $first]
  puts $report $line
  puts "clock report: sense $line"
}

# insertion delay and skew by group
puts $report "\n== insertion"
puts $report [format "%-8s %-40s %6s %9s %9s %9s %10s" clock group sinks early_min late_max skew_late skew_early]
foreach name $clock_names {
  set groups [dict create registers {} memories {}]
  foreach kind {registers memories} {
    foreach pin [dict get $sinks $name $kind] {
      set pair [dict get $arrivals $name $pin]
      dict lappend groups $kind $pair
      set group [expr {[dict exists $group_of $name $pin] ? [dict get $group_of $name $pin] : "unreached"}]
      dict lappend groups $group $pair
    }
  }
  dict for {group pairs} $groups {
    set line [format "%-8s %-40s %6s %9s %9s %9s %10s" $name $group {*}[spread $pairs]]
    puts $report $line
    puts "clock report: $line"
  }
}

# tree depth
# Counts the cells between a clock's port and each register clock pin, through the inputs
# that carry the clock: a cell's Liberty clock pin where it has one, else its A inputs.
proc net_levels {net port} {
  global levels_of
  set key $port/[get_full_name $net]
  if {[info exists levels_of($key)]} {
    return $levels_of($key)
  }
  set levels_of($key) -1
  set depth -1
  if {$port in [lmap net_port [get_ports -quiet -of_objects $net] {get_full_name $net_port}]} {
    set depth 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction==input&&is_clock==1"]
    if {[llength $inputs] == 0} {
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction==input"] {
        if {[regexp {^A[0-9]?$} [get_property $pin lib_pin_name]]} {
          lappend inputs $pin
        }
      }
    }
    foreach input $inputs {
      set input_net [get_nets -quiet -of_objects $input]
      if {$input_net ne ""} {
        set upstream [net_levels $input_net $port]
        if {$upstream >= 0} {
          set depth [expr {max($depth, $upstream + 1)}]
        }
      }
    }
  }
  set levels_of($key) $depth
  return $depth
}

puts $report "\n== levels"
puts $report [format "%-8s %9s %9s %9s %10s" clock registers fewest most unreached]
foreach name $clock_names {
  set counts {}
  set unreached 0
  set port [get_full_name [lindex [get_property [get_clocks $name] sources] 0]]
  foreach pin_name [dict get $sinks $name registers] {
    set depth [net_levels [get_nets -of_objects [get_pins $pin_name]] $port]
    if {$depth < 0} {
      incr unreached
    } else {
      lappend counts $depth
    }
  }
  set counts [lsort -integer $counts]
  set line [format "%-8s %9d %9s %9s %10d" $name [llength $counts] [lindex $counts 0] [lindex $counts end] $unreached]
  puts $report $line
  puts "clock report: levels $line"
}

# kinds of sink
# A sink's kind follows from the tree cells on its path from the port: the test clock
# mux's branch, a lane gate's feed (double-gated behind a second gate), a band gate
# feed, a south band leaf, a west column entry feed or leaf, an entry feed or a strip
# leaf. Each SRAM clock pin is a kind of its own. Pads of the tree and routing stages
# are counted on the way.
proc path_cells {pin_name} {
  set cells {}
  set net [get_nets -quiet -of_objects [get_pins $pin_name]]
  while {$net ne ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    lappend cells [list [get_full_name $cell] [get_property $cell ref_name]]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction==input&&is_clock==1"]
    if {[string match *mux* [get_property $cell ref_name]]} {
      set inputs [get_pins -quiet [get_full_name $cell]/A1]
    } elseif {[llength $inputs] == 0} {
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction==input"] {
        if {[regexp {^A[0-9]?$} [get_property $pin lib_pin_name]]} {
          lappend inputs $pin
        }
      }
    }
    if {[llength $inputs] == 0} {
      break
    }
    set net [get_nets -quiet -of_objects [lindex $inputs 0]]
  }
  return $cells
}

proc sink_kind {cells} {
  set names [lmap cell $cells {lindex $cell 0}]
  set gates [llength [lsearch -all [lmap cell $cells {lindex $cell 1}] *dlclkp*]]
  if {[lsearch -regexp $names {^clock_mux_(feed|leaf)$}] >= 0} {
    return mux-branch
  } elseif {[lsearch -glob $names clock_gate_feed_*] >= 0} {
    return [expr {$gates > 1 ? "double-gated" : "lane"}]
  } elseif {[lsearch -regexp $names {^clock_band_(gate|entry)_feed_}] >= 0} {
    return band-gated
  } elseif {[lsearch -regexp $names {^clock_band_[0-9]+$}] >= 0} {
    return band
  } elseif {[lsearch -glob $names clock_column_entry_feed_*] >= 0} {
    return column-gated
  } elseif {[lsearch -regexp $names {^clock_column_[0-9]+$}] >= 0} {
    return column
  } elseif {[lsearch -glob $names clock_entry_feed_*] >= 0} {
    return entry-gated
  } elseif {[lsearch -glob $names clock_branch_*] >= 0} {
    return strip
  }
  return other
}

puts $report "\n== kinds"
puts $report [format "%-8s %-44s %6s %6s %6s %6s %9s %9s %9s" clock kind sinks cells_min cells_max pads late_min late_mean late_max]
foreach name $clock_names {
  set port [get_full_name [lindex [get_property [get_clocks $name] sources] 0]]
  set kinds [dict create]
  foreach kind_group {registers memories} {
    foreach pin_name [dict get $sinks $name $kind_group] {
      set cells [path_cells $pin_name]
      set kind [sink_kind $cells]
      if {$kind_group eq "memories"} {
        set kind "$kind:[lindex [split $pin_name /] 0]"
      }
      set depth [net_levels [get_nets -of_objects [get_pins $pin_name]] $port]
      set pads [llength [lsearch -all -regexp [lmap cell $cells {lindex $cell 0}] {^clock_(route_)?pad_}]]
      dict lappend kinds $kind [list $depth $pads [lindex [dict get $arrivals $name $pin_name] 0]]
    }
  }
  foreach kind [lsort [dict keys $kinds]] {
    set rows [dict get $kinds $kind]
    set depths [lsort -integer [lmap row $rows {lindex $row 0}]]
    set lates [lsort -real [lmap row $rows {lindex $row 2}]]
    set padded [llength [lsearch -all -not [lmap row $rows {lindex $row 1}] 0]]
    set line [format "%-8s %-44s %6d %6d %6d %6d %9.3f %9.3f %9.3f" $name $kind [llength $rows] [lindex $depths 0] [lindex $depths end] \
      $padded [lindex $lates 0] [expr {[tcl::mathop::+ 0.0 {*}$lates] / [llength $lates]}] [lindex $lates end]]
    puts $report $line
    puts "clock report: kind $line"
  }
}

# Returns the clock pins of the registers that feed the port of an SRAM clock pin or
# take its data.
proc port_registers {clock_pin} {
  set inputs {}
  set outputs {}
  foreach pin [dict get $::sram_clock_pins $clock_pin] {
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set registers {}
  if {[llength $inputs] > 0} {
    foreach pin [get_fanin -to $inputs -startpoints_only] {
      if {[get_property $pin is_register_clock] && ![dict exists $::sram_instances [get_full_name [get_cells -of_objects $pin]]]} {
        lappend registers [get_full_name $pin]
      }
    }
  }
  if {[llength $outputs] > 0} {
    foreach cell [get_fanout -from $outputs -endpoints_only -only_cells] {
      if {[dict exists $::sram_instances [get_full_name $cell]]} {
        continue
      }
      foreach pin [get_pins -of_objects $cell -filter "is_register_clock==1"] {
        lappend registers [get_full_name $pin]
      }
    }
  }
  return [lsort -unique $registers]
}

# memories against their registers
# Skew is the largest gap between the memory clock pin and any register that talks to
# that port, late arrivals against late and early against early.
puts $report "\n== memories"
puts $report [format "%-52s %-8s %9s %8s %8s %8s %8s %8s %8s %7s" pin clock registers pin_late reg_min reg_max pin_early reg_min reg_max skew]
foreach name $clock_names {
  foreach pin_name [dict get $sinks $name memories] {
    set registers {}
    foreach register [port_registers $pin_name] {
      if {[dict exists $arrivals $name $register]} {
        lappend registers [dict get $arrivals $name $register]
      }
    }
    lassign [dict get $arrivals $name $pin_name] pin_late pin_early
    if {[llength $registers] == 0} {
      set line [format "%-52s %-8s %9d %8.3f %8s %8s %8.3f %8s %8s %7s" $pin_name $name 0 $pin_late - - $pin_early - - -]
    } else {
      set lates [lsort -real [lmap pair $registers {lindex $pair 0}]]
      set earlies [lsort -real [lmap pair $registers {lindex $pair 1}]]
      set skew 0.0
      foreach {value list} [list $pin_late $lates $pin_early $earlies] {
        set skew [expr {max($skew, abs($value - [lindex $list 0]), abs($value - [lindex $list end]))}]
      }
      set line [format "%-52s %-8s %9d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %7.3f" $pin_name $name [llength $registers] \
        $pin_late [lindex $lates 0] [lindex $lates end] $pin_early [lindex $earlies 0] [lindex $earlies end] $skew]
    }
    puts $report $line
    puts "clock report: $line"
  }
}

# spread among the SRAM clock pins
# The pins are those of Liberty, not the timer's registers. A pin with no clock or no
# arrival counts as unclocked.
puts $report "\n== sram_clocks"
puts $report [format "%-8s %12s %6s %9s %9s %9s %11s %12s" clock liberty_pins sinks unclocked early_min late_max spread_late spread_early]
set unclocked 0
set sram_pairs [dict create]
foreach pin_name [dict keys $sram_clock_pins] {
  set pin [get_pins $pin_name]
  set carried [lmap clock [get_property $pin clocks] {get_property $clock name}]
  set pair [list [arrival $pin arrival_max_rise] [arrival $pin arrival_min_rise]]
  if {[llength $carried] == 0 || [lsearch -exact $pair {}] >= 0} {
    incr unclocked
    continue
  }
  foreach name $carried {
    dict lappend sram_pairs $name $pair
  }
}
foreach name $clock_names {
  set pairs [expr {[dict exists $sram_pairs $name] ? [dict get $sram_pairs $name] : {}}]
  set line [format "%-8s %12d %6s %9d %9s %9s %11s %12s" $name [dict size $sram_clock_pins] [lindex [spread $pairs] 0] $unclocked {*}[lrange [spread $pairs] 1 end]]
  puts $report $line
  puts "clock report: SRAM $line"
}

# Returns the pin, limit and slack of the worst transition check on a net, or an empty
# list where no pin of the net has a limit.
proc net_slew_check {net scratch} {
  report_check_types -max_slew -net $net -max_count 1 -digits 3 -no_line_splits > $scratch
  set handle [open $scratch]
  set lines [split [read $handle] "\n"]
  close $handle
  set result {}
  foreach line $lines {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit slew slack]} {
      set result [list $pin $limit $slack]
    } elseif {![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+|\s*)$} $line]} {
      error "clock report: unparsed line in the transition check of $net: $line"
    }
  }
  return $result
}

# transition along each tree
# The timer's limit at a pin is the tighter of Liberty's and the constraints' own, a
# clock path limit included.
puts $report "\n== transition"
puts $report [format "%-8s %9s %10s %-44s %7s %7s %-44s %12s" clock tree_pins worst_slew worst_pin limit slack slack_pin failing_nets]
set scratch $report_file.check
foreach name $clock_names {
  set worst_slew 0.0
  set worst_pin -
  set nets [dict create]
  foreach pin [dict get $trees $name] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1 && $net ne "NULL"} {
      dict set nets [get_full_name $net] 1
    }
  }
  set limit -
  set slack -
  set slack_pin -
  set failing 0
  foreach net [dict keys $nets] {
    set check [net_slew_check $net $scratch]
    if {[llength $check] == 0} {
      continue
    }
    lassign $check pin net_limit net_slack
    if {$net_slack < 0} {
      incr failing
    }
    if {$slack eq "-" || $net_slack < $slack} {
      set limit $net_limit
      set slack $net_slack
      set slack_pin $pin
    }
  }
  set line [format "%-8s %9d %10.3f %-44s %7s %7s %-44s %12d" $name [llength [dict get $trees $name]] $worst_slew $worst_pin $limit $slack $slack_pin $failing]
  puts $report $line
  puts "clock report: $line"
}
file delete $scratch

# utilization
# Fill is the fill and decap cells of the finishing stage. Antenna diodes count as cells.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set parts [dict create cells {0 0.0} taps {0 0.0} fill {0 0.0} macros {0 0.0}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set part macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set part taps
  } elseif {[regexp $fill_pattern [$master getName]]} {
    set part fill
  } else {
    set part cells
  }
  lassign [dict get $parts $part] count area
  dict set parts $part [list [incr count] [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
}
# Shares are of the core, and of the core less the macros for standard cells.
set area_of [dict map {part values} $parts {lindex $values 1}]
set free_area [expr {$core_area - [dict get $area_of macros]}]
dict set area_of cells_taps_fill [expr {[dict get $area_of cells] + [dict get $area_of taps] + [dict get $area_of fill]}]
dict set area_of cells_taps_macros [expr {[dict get $area_of cells] + [dict get $area_of taps] + [dict get $area_of macros]}]
dict set area_of core $core_area
puts $report "\n== utilization"
puts $report [format "%-18s %9s %12s %8s %12s" part instances area_um2 of_core of_free_core]
dict for {part area} $area_of {
  set count [expr {[dict exists $parts $part] ? [lindex [dict get $parts $part] 0] : "-"}]
  set free_share [expr {$part in {cells taps fill cells_taps_fill} ? [format %.1f%% [expr {100 * $area / $free_area}]] : "-"}]
  puts $report [format "%-18s %9s %12.1f %7.1f%% %12s" $part $count $area [expr {100 * $area / $core_area}] $free_share]
}
puts [format "clock report: standard cells take %.1f%% of the core less macros without taps and fill, %.1f%% with them" \
  [expr {100 * [dict get $area_of cells] / $free_area}] [expr {100 * [dict get $area_of cells_taps_fill] / $free_area}]]

puts $report "\n== end"
close $report
file rename -force $report_file.part $report_file
puts "clock report: wrote $report_file"
