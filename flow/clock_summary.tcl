# Clock tree summary and checks

set options [dict create -reports build/flow/reports -summary build/flow/reports/clock_summary.rpt \
  -modes {func shift} -corners {slow typical fast} -settings flow/settings/cts.tcl -skew_limit {}]
foreach {key value} $argv {
  if {![dict exists $options $key]} {
    puts "clock summary: unknown option $key"
    exit 2
  }
  dict set options $key $value
}
set report_dir [dict get $options -reports]
set summary_file [dict get $options -summary]
set modes [dict get $options -modes]
set corners [dict get $options -corners]

# skew limit of the tree
# The settings file holds plain assignments, so it is read in an interpreter of its own.
set skew_limit [dict get $options -skew_limit]
if {$skew_limit eq ""} {
  set settings [interp create]
  $settings eval [list source [dict get $options -settings]]
  set skew_limit [$settings eval {set clock_skew_limit}]
  interp delete $settings
}
puts "clock summary: skew limit $skew_limit ns"

set failures {}
proc fail {where reason} {
  lappend ::failures "FAIL $where: $reason"
  puts "clock summary: FAIL $where: $reason"
}

# Columns of each section, those that hold numbers, and those that hold a number or a dash.
set layouts {
  clocks {{clock period propagated sinks registers memories no_arrival} {1 3 4 5 6} {}}
  sense {{clock sinks inverted unknown first_pin} {1 2 3} {}}
  insertion {{clock group sinks early_min late_max skew_late skew_early} {2} {3 4 5 6}}
  levels {{clock registers fewest most unreached} {1 4} {2 3}}
  kinds {{clock kind sinks cells_min cells_max pads late_min late_mean late_max} {2 3 4 5 6 7 8} {}}
  memories {{pin clock registers pin_late reg_min reg_max pin_early reg_min reg_max skew} {2 3 6} {4 5 7 8 9}}
  sram_clocks {{clock liberty_pins sinks unclocked early_min late_max spread_late spread_early} {1 2 3} {4 5 6 7}}
  transition {{clock tree_pins worst_slew worst_pin limit slack slack_pin failing_nets} {1 2 7} {4 5}}
  utilization {{part instances area_um2 of_core of_free_core} {2 3} {1 4}}
}
set section_order {clocks sense insertion levels memories sram_clocks transition utilization end}
# The kinds section is read when present and judged by nothing here.
set optional_sections {kinds}

# Returns the sections of a report as a dictionary of row lists. Every line that fits
# no section layout is a failure.
proc read_report {file where} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set title [lindex $lines 0]
  if {![regexp {^Clock tree report, mode (\S+), corner (\S+)$} $title -> mode corner] || "$mode $corner" ne $where} {
    fail $where "title line '$title' does not name this mode and corner"
  }
  set sections [dict create]
  set section {}
  set header_next 0
  foreach line [lrange $lines 1 end] {
    if {[regexp {^== (\S+)$} $line -> name]} {
      if {![dict exists $::layouts $name] && $name ne "end"} {
        fail $where "unknown section $name"
      }
      set section $name
      dict set sections $name {}
      set header_next 1
      continue
    }
    if {[string trim $line] eq "" || $section eq ""} {
      continue
    }
    if {$section eq "end"} {
      fail $where "text after the end mark: $line"
      continue
    }
    lassign [dict get $::layouts $section] columns numbers dashes
    if {$header_next} {
      set header_next 0
      if {[regexp -all -inline {\S+} $line] ne $columns} {
        fail $where "section $section has the header '$line'"
      }
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != [llength $columns]} {
      fail $where "unparsed line in $section: $line"
      continue
    }
    set good 1
    foreach index [concat $numbers $dashes] {
      set value [string trimright [lindex $fields $index] %]
      if {![string is double -strict $value] && ($value ne "-" || $index in $numbers)} {
        set good 0
      }
    }
    if {!$good} {
      fail $where "unparsed line in $section: $line"
      continue
    }
    dict lappend sections $section $fields
  }
  foreach name $::section_order {
    if {![dict exists $sections $name]} {
      fail $where "section $name is missing"
    }
  }
  return $sections
}

# Returns the larger of two numbers of a report, either of which may be a dash.
proc larger {first second} {
  if {$first eq "-"} {
    return $second
  }
  if {$second eq "-"} {
    return $first
  }
  return [expr {max($first, $second)}]
}

# Returns a time of the summary with three decimals, or the dash of a missing one.
proc show {value} {
  if {$value eq "-"} {
    return -
  }
  return [format %.3f $value]
}

# check each report
set rows {}
set group_rows {}
set level_rows {}
set utilization {}
foreach mode $modes {
  foreach corner $corners {
    set where "$mode $corner"
    set file $report_dir/clock_${mode}_$corner.rpt
    if {![file exists $file]} {
      fail $where "no report $file"
      continue
    }
    puts "clock summary: reading $file"
    set sections [read_report $file $where]
    if {[llength $utilization] == 0 && [dict exists $sections utilization]} {
      set utilization [dict get $sections utilization]
    }
    set clocks [expr {[dict exists $sections clocks] ? [dict get $sections clocks] : {}}]
    if {[llength $clocks] == 0} {
      fail $where "no clocks"
    }

    # SRAM clock pins from Liberty
    set sram_rows [dict create]
    if {[dict exists $sections sram_clocks]} {
      foreach row [dict get $sections sram_clocks] {
        dict set sram_rows [lindex $row 0] $row
      }
    }
    if {[dict size $sram_rows] > 0} {
      lassign [lindex [dict values $sram_rows] 0] - liberty_pins - unclocked
      if {$liberty_pins == 0} {
        fail $where "no SRAM clock pins in Liberty"
      } elseif {$unclocked > 0} {
        fail $where "no clock at $unclocked of $liberty_pins SRAM clock pins"
      }
    }

    foreach clock_row $clocks {
      lassign $clock_row clock period propagated sinks registers memories missing
      set place "$where $clock"
      if {$sinks == 0} {
        fail $place "no sinks"
      }
      if {$propagated ne "yes"} {
        fail $place "clock is not propagated"
      }
      if {$missing > 0} {
        fail $place "$missing sinks have no arrival"
      }

      # registers and memories
      set insertion [dict create]
      if {[dict exists $sections insertion]} {
        foreach row [dict get $sections insertion] {
          if {[lindex $row 0] eq $clock} {
            dict set insertion [lindex $row 1] $row
          }
        }
      }
      foreach group {registers memories} {
        if {![dict exists $insertion $group]} {
          fail $place "no $group row in the insertion section"
          dict set insertion $group [list $clock $group 0 - - - -]
        }
      }
      lassign [dict get $insertion registers] - - - register_min register_max late early
      set register_skew [larger $late $early]
      if {$registers > 0 && $register_skew eq "-"} {
        fail $place "registers have no skew"
      } elseif {$register_skew ne "-" && $register_skew > $skew_limit} {
        fail $place "register skew $register_skew ns is over $skew_limit ns"
      }
      lassign [dict get $insertion memories] - - - memory_min memory_max
      dict for {group row} $insertion {
        if {$group ni {registers memories}} {
          lappend group_rows [list $mode $corner {*}$row]
        }
      }

      # depth of the tree
      set depth {}
      if {[dict exists $sections levels]} {
        foreach row [dict get $sections levels] {
          if {[lindex $row 0] eq $clock} {
            set depth $row
          }
        }
      }
      if {[llength $depth] == 0} {
        fail $place "no levels row"
      } else {
        lassign $depth - counted fewest most unreached
        if {$unreached > 0} {
          fail $place "$unreached registers not reached from the clock's port"
        }
        if {$corner eq "slow"} {
          lappend level_rows [list $mode $clock $counted $fewest $most]
        }
      }

      # memories against their registers
      set memory_skew -
      set memory_rows 0
      if {[dict exists $sections memories]} {
        foreach row [dict get $sections memories] {
          lassign $row pin row_clock count - - - - - - skew
          if {$row_clock ne $clock} {
            continue
          }
          incr memory_rows
          set memory_skew [larger $memory_skew $skew]
          if {$skew ne "-" && $skew > $skew_limit} {
            fail $place "memory skew $skew ns at $pin from a register that talks to it, over $skew_limit ns"
          }
        }
      }
      if {$memory_rows != $memories} {
        fail $place "$memories memory pins but $memory_rows rows in the memories section"
      }

      # spread among the SRAM clock pins
      set sram_spread -
      if {![dict exists $sram_rows $clock]} {
        fail $place "no SRAM clock row"
      } else {
        lassign [dict get $sram_rows $clock] - - sram_sinks - - - spread_late spread_early
        set sram_spread [larger $spread_late $spread_early]
        if {$sram_sinks != $memories} {
          fail $place "$sram_sinks SRAM clock pins of Liberty take the clock but $memories memory pins are sinks"
        }
        if {$sram_sinks > 0 && $sram_spread eq "-"} {
          fail $place "SRAM clock pins have no spread"
        } elseif {$sram_spread ne "-" && $sram_spread > $skew_limit} {
          fail $place "SRAM clock spread $sram_spread ns is over $skew_limit ns"
        }
      }

      # sense of the tree
      set sense {}
      if {[dict exists $sections sense]} {
        foreach row [dict get $sections sense] {
          if {[lindex $row 0] eq $clock} {
            set sense $row
          }
        }
      }
      if {[llength $sense] == 0} {
        fail $place "no sense row"
      } else {
        lassign $sense - reached inverted unknown first_pin
        if {$inverted > 0} {
          fail $place "clock tree inverts at $inverted sinks, first $first_pin"
        }
        if {$unknown > 0} {
          fail $place "clock sense unknown at $unknown sinks, first $first_pin"
        }
      }

      # transition
      set transition {}
      if {[dict exists $sections transition]} {
        foreach row [dict get $sections transition] {
          if {[lindex $row 0] eq $clock} {
            set transition $row
          }
        }
      }
      if {[llength $transition] == 0} {
        fail $place "no transition row"
        set transition [list $clock - - - - - - 0]
      }
      lassign $transition - tree_pins worst_slew - limit slack - failing
      if {$tree_pins eq "0"} {
        fail $place "no clock tree pins"
      }
      if {$failing > 0 || ($slack ne "-" && $slack < 0)} {
        fail $place "transition limit broken on $failing nets, worst slack $slack ns"
      }

      set status [expr {[lsearch -glob $::failures "FAIL $place:*"] >= 0 ? "FAIL" : "pass"}]
      set times [lmap value [list $register_min $register_max $memory_min $memory_max $register_skew $memory_skew $sram_spread $worst_slew $limit $slack] {show $value}]
      lappend rows [list $mode $corner $clock $sinks {*}$times $status]
    }
  }
}

# write the summary
set summary [open $summary_file w]
puts $summary "Clock tree summary, skew limit $skew_limit ns"
puts $summary ""
puts $summary "Insertion delay is the earliest early and the latest late arrival at the sink clock pins, in ns."
puts $summary "Register skew is the larger spread of the late and of the early arrivals over the registers."
puts $summary "Memory skew is the largest gap between a memory clock pin and a register on that port's paths."
puts $summary "SRAM spread is the larger spread of the late and of the early arrivals over the SRAM clock pins."
puts $summary "Transition is the worst at any pin of the tree, against the timer's limit at the pin of least slack."
puts $summary ""
set format "%-6s %-8s %-6s %6s %8s %8s %8s %8s %8s %8s %11s %10s %6s %6s %s"
puts $summary [format $format mode corner clock sinks reg_min reg_max mem_min mem_max reg_skew mem_skew sram_spread transition limit slack result]
foreach row $rows {
  puts $summary [format $format {*}$row]
}
puts $summary ""
puts $summary "Tree groups below a clock gate, the test clock mux or the root"
set format "%-6s %-8s %-6s %-34s %6s %8s %8s %9s %10s"
puts $summary [format $format mode corner clock group sinks min max skew_late skew_early]
foreach row $group_rows {
  puts $summary [format $format {*}$row]
}
puts $summary ""
puts $summary "Cells between the clock port and the registers"
set format "%-6s %-6s %9s %7s %7s"
puts $summary [format $format mode clock registers fewest most]
foreach row $level_rows {
  puts $summary [format $format {*}$row]
}
puts $summary ""
puts $summary "Utilization of the routed layout, as shares of the core and of the core less the macros"
puts $summary [format "%-18s %9s %12s %8s %12s" {*}[lindex [dict get $layouts utilization] 0]]
foreach row $utilization {
  puts $summary [format "%-18s %9s %12s %8s %12s" {*}$row]
}
puts $summary ""
foreach line $failures {
  puts $summary $line
}
if {[llength $failures] > 0} {
  set verdict "clock summary: FAIL, [llength $failures] checks failed"
} else {
  set verdict "clock summary: pass, [llength $rows] clocks over [llength $modes] modes and [llength $corners] corners"
}
puts $summary $verdict
close $summary
puts $verdict
puts "clock summary: wrote $summary_file"
exit [expr {[llength $failures] > 0}]
