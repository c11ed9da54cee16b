# SRAM paths of the routed layout

source flow/settings/design.tcl
source flow/settings/corners.tcl
set flow_dir $::env(FLOW_DIR)
set mode $::env(SRAM_MODE)
set corner $::env(SRAM_CORNER)
set spef $::env(SRAM_SPEF)
set report_file $::env(SRAM_REPORT)

switch $corner {
  slow {set liberty $cell_liberty}
  fast {set liberty $fast_liberty}
  default {error "sram paths: unknown corner $corner"}
}
if {$mode ni {func shift}} {
  error "sram paths: unknown mode $mode"
}

# One corner per session, as in the clock report.
read_liberty $liberty
foreach master $sram_masters {
  read_liberty $flow_dir/views/$master.lib
}
read_db $flow_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $spef
puts "sram paths: $mode mode at the $corner corner"

# SRAM pins from Liberty
# Clock pins are marked clock : true. A data pin belongs to the clock pin that its
# setup, hold or clock-to-output arcs start from.
set sram_outputs {}
set sram_inputs {}
set clock_pin_of [dict create]
set sram_instances [dict create]
foreach master $sram_masters {
  set instances [get_cells -quiet -filter "ref_name==$master" *]
  if {[llength $instances] == 0} {
    error "sram paths: no $master in the layout"
  }
  set lib_cell [get_lib_cells -of_objects [lindex $instances 0]]
  set sram_clock_names [lmap lib_pin [get_lib_pins -quiet -of_objects $lib_cell -filter "is_clock==1"] {get_property $lib_pin name}]
  if {[llength $sram_clock_names] == 0} {
    error "sram paths: $master has no clock pin in its Liberty"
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
    set name [get_full_name $instance]
    dict set sram_instances $name 1
    foreach pin [get_pins -of_objects $instance] {
      set lib_name [get_property $pin lib_pin_name]
      set bus [regsub {\[[0-9]+\]$} $lib_name {}]
      set clock_name {}
      foreach key [list $lib_name $bus] {
        if {[dict exists $port_of $key]} {
          set clock_name [dict get $port_of $key]
          break
        }
      }
      if {$clock_name eq {}} {
        continue
      }
      dict set clock_pin_of [get_full_name $pin] $name/$clock_name
      if {[get_property $pin direction] eq "output"} {
        lappend sram_outputs $pin
      } else {
        lappend sram_inputs $pin
      }
    }
  }
}
puts "sram paths: [dict size $sram_instances] SRAMs, [llength $sram_outputs] output and [llength $sram_inputs] input pins with arcs"

# Returns the worst path end of a search, or an empty string where there is none.
proc worst_path {delay arguments} {
  set paths [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return {}
  }
  return [lindex $paths 0]
}

# Returns the first SRAM pin on a path, or a dash.
proc sram_pin {path} {
  set pins [list [get_property $path startpoint]]
  foreach point [get_property $path points] {
    lappend pins [get_property $point pin]
  }
  lappend pins [get_property $path endpoint]
  foreach pin $pins {
    if {[dict exists $::sram_instances [get_full_name [get_cells -quiet -of_objects $pin]]]} {
      return [get_full_name $pin]
    }
  }
  return -
}

# Returns the time that the SRAM adds to a path: its clock-to-output delay where the
# path leaves it, or its setup or hold time where the path ends at it.
proc sram_time {path pin_name delay} {
  if {$pin_name eq "-"} {
    return -
  }
  if {[dict exists $::clock_pin_of $pin_name] && [get_property [get_pins $pin_name] direction] eq "output"} {
    # The macros launch at the falling edge of their clock pins.
    set clock_arrival [get_property [get_pins [dict get $::clock_pin_of $pin_name]] arrival_${delay}_fall]
    foreach point [get_property $path points] {
      if {[get_full_name [get_property $point pin]] eq $pin_name} {
        return [expr {[get_property $point arrival] - $clock_arrival}]
      }
    }
    return -
  }
  if {[get_full_name [get_property $path endpoint]] eq $pin_name} {
    return [expr {[$path margin] * 1e9}]
  }
  return -
}

# searches
# Each search is a group, a kind of check and the arguments of the path search.
set searches [list \
  from_sram setup [list -through $sram_outputs] \
  from_sram hold [list -through $sram_outputs] \
  to_sram setup [list -to $sram_inputs] \
  to_sram hold [list -to $sram_inputs] \
  sram_to_sram setup [list -through $sram_outputs -to $sram_inputs] \
  sram_to_sram hold [list -through $sram_outputs -to $sram_inputs] \
  all setup {} \
  all hold {}]

# Returns the slack, the SRAM pin and the SRAM time of each search as a dictionary, and
# the endpoints of the found paths.
proc run_searches {searches} {
  set results [dict create]
  foreach {group check arguments} $searches {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set path [worst_path $delay $arguments]
    if {$path eq {}} {
      dict set results $group $check {}
      continue
    }
    set pin_name [sram_pin $path]
    dict set results $group $check [list [get_property $path slack] $pin_name [sram_time $path $pin_name $delay] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  return $results
}

set derated [run_searches $searches]

# Returns the pin of a name, or the port where no pin has it.
proc pin_or_port {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    return $pin
  }
  return [get_ports $name]
}

# The same paths once more with the macros at their Liberty delays. The ratio of the
# two SRAM times is the derate in force on the SRAM's own arc.
set plain_searches {}
dict for {group checks} $derated {
  dict for {check result} $checks {
    if {[llength $result] == 0} {
      continue
    }
    lassign $result - pin_name - start end
    set arguments [list -from [pin_or_port $start] -to [pin_or_port $end]]
    if {$pin_name ne "-"} {
      lappend arguments -through [get_pins $pin_name]
    }
    lappend plain_searches $group $check $arguments
  }
}
foreach master $sram_masters {
  set_timing_derate -early 1.0 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late 1.0 -cell_delay [get_lib_cells */$master]
}
set plain [run_searches $plain_searches]

# write the report
set report [open $report_file.part w]
puts $report "SRAM path report, mode $mode, corner $corner"
puts $report "layout $flow_dir/final.odb"
puts $report "liberty $liberty"
puts $report "parasitics $spef"
puts $report "constraints constraints/$mode.sdc"
puts $report "\n== paths"
set format "%-12s %-5s %8s %9s %9s %7s %9s %-48s %-48s %s"
puts $report [format $format group check slack sram_time plain_time derate plain_slack sram_pin startpoint endpoint]
foreach {group check arguments} $searches {
  set result [dict get $derated $group $check]
  if {[llength $result] == 0} {
    set line [format $format $group $check - - - - - - - -]
  } else {
    lassign $result slack pin_name time start end
    set plain_slack -
    set plain_time -
    set derate -
    if {[dict exists $plain $group $check] && [llength [dict get $plain $group $check]] > 0} {
      lassign [dict get $plain $group $check] plain_slack - plain_time
      set plain_slack [format %.3f $plain_slack]
    }
    if {$time ne "-" && $plain_time ne "-" && $plain_time != 0} {
      set derate [format %.3f [expr {$time / $plain_time}]]
      set time [format %.3f $time]
      set plain_time [format %.3f $plain_time]
    } elseif {$time ne "-"} {
      set time [format %.3f $time]
      set plain_time -
    }
    set line [format $format $group $check [format %.3f $slack] $time $plain_time $derate $plain_slack $pin_name $start $end]
  }
  puts $report $line
  puts "sram paths: $line"
}
puts $report "\n== end"
close $report
file rename -force $report_file.part $report_file
puts "sram paths: wrote $report_file"
