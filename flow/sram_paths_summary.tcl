# SRAM path summary and checks

set options [dict create -reports build/flow/reports -summary build/flow/reports/sram_paths_summary.rpt \
  -modes {func shift} -corners {slow fast}]
foreach {key value} $argv {
  if {![dict exists $options $key]} {
    puts "sram summary: unknown option $key"
    exit 2
  }
  dict set options $key $value
}
set report_dir [dict get $options -reports]
set modes [dict get $options -modes]
set corners [dict get $options -corners]

set failures {}
proc fail {where reason} {
  lappend ::failures "FAIL $where: $reason"
  puts "sram summary: FAIL $where: $reason"
}

set columns {group check slack sram_time plain_time derate plain_slack sram_pin startpoint endpoint}
set number_columns {2 3 4 5 6}
# A search that finds no path leaves a row of dashes. Paths into and out of the SRAMs
# must be found, and paths from one SRAM straight into another may not exist.
set searches {from_sram setup from_sram hold to_sram setup to_sram hold sram_to_sram setup sram_to_sram hold all setup all hold}
set required {from_sram to_sram all}
set search_keys [lmap {group check} $searches {list $group $check}]

# Returns the rows of the paths section of a report, keyed by group and check, or an
# empty dictionary where the section is missing.
proc read_report {file where} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set title [lindex $lines 0]
  if {![regexp {^SRAM path report, mode (\S+), corner (\S+)$} $title -> mode corner] || "$mode $corner" ne $where} {
    fail $where "title line '$title' does not name this mode and corner"
  }
  set rows [dict create]
  set section {}
  set header_next 0
  set seen {}
  foreach line [lrange $lines 1 end] {
    if {[regexp {^== (\S+)$} $line -> name]} {
      if {$name ni {paths end}} {
        fail $where "unknown section $name"
      }
      set section $name
      lappend seen $name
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
    set fields [regexp -all -inline {\S+} $line]
    if {$header_next} {
      set header_next 0
      if {$fields ne $::columns} {
        fail $where "section paths has the header '$line'"
      }
      continue
    }
    set good [expr {[llength $fields] == [llength $::columns] && [list [lindex $fields 0] [lindex $fields 1]] in $::search_keys}]
    foreach index $::number_columns {
      set value [lindex $fields $index]
      if {![string is double -strict $value] && $value ne "-"} {
        set good 0
      }
    }
    if {!$good} {
      fail $where "unparsed line in paths: $line"
      continue
    }
    set key [lrange $fields 0 1]
    if {[dict exists $rows $key]} {
      fail $where "two [join $key { }] rows"
    }
    dict set rows $key $fields
  }
  foreach name {paths end} {
    if {$name ni $seen} {
      fail $where "section $name is missing"
    }
  }
  return [list [expr {"paths" in $seen}] $rows]
}

# check each report
set summary_rows {}
foreach mode $modes {
  foreach corner $corners {
    set where "$mode $corner"
    set file $report_dir/sram_paths_${mode}_$corner.rpt
    if {![file exists $file]} {
      fail $where "no report $file"
      continue
    }
    puts "sram summary: reading $file"
    lassign [read_report $file $where] has_paths rows
    if {!$has_paths} {
      continue
    }
    foreach {group check} $searches {
      if {![dict exists $rows [list $group $check]]} {
        fail $where "no $group $check row"
        continue
      }
      lassign [dict get $rows [list $group $check]] - - slack sram_time plain_time derate plain_slack sram_pin
      if {$slack eq "-"} {
        if {$group in $required} {
          fail $where "no $group $check path"
        }
        continue
      }
      if {$slack < 0} {
        fail $where "$group $check slack $slack ns"
      }
      if {$group ne "all" && ($sram_time eq "-" || $derate eq "-")} {
        fail $where "$group $check path has no SRAM time or derate"
      }
      lappend summary_rows [list $mode $corner $group $check $slack $sram_time $derate $plain_slack $sram_pin]
    }
  }
}

# write the summary
set summary [open [dict get $options -summary] w]
puts $summary "SRAM path summary"
puts $summary ""
puts $summary "Slack is the worst of each search with the constraints' derates in force, in ns."
puts $summary "SRAM time is the macro's clock-to-output delay where a path leaves it, and its setup or hold time where a path ends at it."
puts $summary "Derate is that time over the same time with the macros at their Liberty delays, and plain slack is the slack then."
puts $summary ""
set format "%-6s %-6s %-12s %-5s %8s %9s %7s %11s %s"
puts $summary [format $format mode corner group check slack sram_time derate plain_slack sram_pin]
foreach row $summary_rows {
  puts $summary [format $format {*}$row]
}
puts $summary ""
foreach line $failures {
  puts $summary $line
}
if {[llength $failures] > 0} {
  set verdict "sram summary: FAIL, [llength $failures] checks failed"
} else {
  set verdict "sram summary: pass, [llength $summary_rows] paths over [llength $modes] modes and [llength $corners] corners"
}
puts $summary $verdict
close $summary
puts $verdict
puts "sram summary: wrote [dict get $options -summary]"
exit [expr {[llength $failures] > 0}]
