# Timing summaries at both corners and rule counts

# Writes, for each clock's paths and the reset paths, the worst setup slack and its total
# at the slow corner and the worst hold slack and its total at the fast corner.
proc corner_summary {label} {
  foreach {corner delay kind} {slow max setup fast min hold} {
    foreach group [concat [lmap clock [all_clocks] {get_property $clock name}] asynchronous] {
      set worst_path [find_timing_paths -corner $corner -path_delay $delay -path_group $group -group_path_count 1 -endpoint_path_count 1]
      if {[llength $worst_path] == 0} {
        set line [format "%-24s %-5s %-13s no paths" $label $kind $group]
      } else {
        set worst [get_property [lindex $worst_path 0] slack]
        set total 0.0
        set paths [find_timing_paths -corner $corner -path_delay $delay -path_group $group -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
        foreach path $paths {
          set total [expr {$total + [get_property $path slack]}]
        }
        set line [format "%-24s %-5s %-13s %-4s worst %7.3f ns  TNS %9.3f ns  %5d failing endpoints" $label $kind $group $corner $worst $total [llength $paths]]
      }
      puts $::summary $line
      puts "flow: $line"
    }
  }
  flush $::summary
}

# Writes each clock's insertion delay and skew at both corners.
proc clock_summary {label report} {
  foreach corner {slow fast} {
    foreach clock [all_clocks] {
      set name [get_property $clock name]
      puts "flow: $label, clock $name at $corner"
      report_clock_latency -clock $clock -corner $corner -digits 3
      report_clock_skew -clock $clock -corner $corner -digits 3
      report_clock_skew -hold -clock $clock -corner $corner -digits 3
      set file [open $report a]
      puts $file "$label, clock $name at $corner"
      close $file
      report_clock_latency -clock $clock -corner $corner -digits 3 >> $report
      report_clock_skew -clock $clock -corner $corner -digits 3 >> $report
      report_clock_skew -hold -clock $clock -corner $corner -digits 3 >> $report
    }
  }
}

# Writes the clock arrival at each SRAM clock pin against the mean arrival at the
# registers that feed the SRAM or take its data, late at the slow corner and early at
# the fast one.
proc sram_balance {label masters} {
  foreach master $masters {
    foreach sram [get_cells -filter "ref_name==$master" *] {
      set name [get_full_name $sram]
      set inputs [get_pins -of_objects $sram -filter "direction==input"]
      set inputs [lsearch -all -inline -not -glob [lmap pin $inputs {get_full_name $pin}] */clk*]
      set outputs [lmap pin [get_pins -of_objects $sram -filter "direction==output"] {get_full_name $pin}]
      set registers {}
      foreach pin [get_fanin -to [get_pins $inputs] -startpoints_only] {
        if {[string first / [get_full_name $pin]] > 0} {
          lappend registers $pin
        }
      }
      foreach cell [get_fanout -from [get_pins $outputs] -endpoints_only -only_cells] {
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $clock_pin] == 1} {
          lappend registers $clock_pin
        }
      }
      if {[llength $registers] == 0} {
        continue
      }
      foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
        set total 0.0
        set count 0
        foreach pin $registers {
          set arrival [get_property $pin $property]
          if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            set total [expr {$total + $arrival}]
            incr count
          }
        }
        if {$count == 0} {
          continue
        }
        set mean [expr {$total / $count}]
        foreach clock_pin [get_pins $name/clk*] {
          set arrival [get_property $clock_pin $property]
          set line [format "%-18s %s %-4s %6.3f ns, its %4d registers %6.3f ns on average, %+.3f ns" $label [get_full_name $clock_pin] $corner $arrival $count $mean [expr {$arrival - $mean}]]
          puts $::summary $line
          puts "flow: $line"
        }
      }
    }
  }
  flush $::summary
}

# Counts the violations in a report of the router or its checker. The router writes
# the file, empty or not, at the end of each run.
proc violation_count {file} {
  if {![file exists $file]} {
    error "flow: no report $file"
  }
  set handle [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}
