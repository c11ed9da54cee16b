# Design repair and detailed placement

source flow/load.tcl
source flow/settings/place.tcl
source flow/settings/scan.tcl
read_db $flow_dir/4_stitch.odb
source flow/constraints.tcl

set block [ord::get_db_block]
set report_dir $flow_dir/reports
file mkdir $report_dir
set summary [open $report_dir/5_detail_summary.rpt w]

# Writes the worst slack, met or not, and the total negative slack of each clock's paths
# and of the reset paths.
proc slack_summary {label} {
  foreach group [concat [lmap clock [all_clocks] {get_property $clock name}] asynchronous] {
    set worst_path [find_timing_paths -path_group $group -group_path_count 1 -endpoint_path_count 1]
    if {[llength $worst_path] == 0} {
      set line [format "%-22s %-13s no paths" $label $group]
      puts $::summary $line
      puts "flow: $line"
      continue
    }
    set worst [get_property [lindex $worst_path 0] slack]
    set total 0.0
    set paths [find_timing_paths -path_group $group -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
    foreach path $paths {
      set total [expr {$total + [get_property $path slack]}]
    }
    set line [format "%-22s %-13s worst %7.3f ns  TNS %9.2f ns  %5d failing endpoints" $label $group $worst $total [llength $paths]]
    puts $::summary $line
    puts "flow: $line"
  }
}

# repair slew, load and fanout
# This also builds the buffer tree of the scan enable.
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
slack_summary "after design repair"

# keep the port buffers
# Setup repair takes out buffers where that gains, the ones at the ports too. Sign-off asks for
# a buffer at each port that switches, so each port's only cell is kept if it is one.
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  if {$inputs == 1 && $outputs == 1} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "flow: $kept port buffers kept"

# Timing is repaired ahead of the clock tree too: after design repair alone clk was about
# 1 ns short at some 500 endpoints, on the scan enable tree and on long lane paths.
repair_timing -setup
estimate_parasitics -placement
slack_summary "after timing repair"

# legalize
set_placement_padding -masters $tie_master -left $tie_padding -right $tie_padding
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

write_db $flow_dir/5_detail.odb
write_def $flow_dir/placed.def

# timing at the slow corner
estimate_parasitics -placement
slack_summary "placed"
set paths [find_timing_paths -from [all_registers] -path_group clk -group_path_count 1 -endpoint_path_count 1]
set line [format "%-22s %-13s worst %7.3f ns  (paths that start at registers and macros)" placed clk [get_property [lindex $paths 0] slack]]
puts $summary $line
puts "flow: $line"
set timing_report $report_dir/5_detail_timing.rpt
set report [open $timing_report w]
puts $report "Placed timing at ss_100C_1v60 with typical SRAM views, ideal clocks and estimated wires"
close $report
report_worst_slack -max >> $timing_report
report_worst_slack -min >> $timing_report
report_tns >> $timing_report
foreach clock [all_clocks] {
  report_checks -path_delay max -path_group [get_property $clock name] -format summary -group_path_count 20 -endpoint_path_count 1 >> $timing_report
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $report_dir/5_detail_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_detail_limits.rpt

# Counts the pins that a net reaches through repeaters (cells of one input and one output),
# the repeaters, and the largest fanout on the way.
proc buffer_tree {net} {
  set pins 0
  set buffers 0
  set widest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr widest
    set inputs {}
    set outputs {}
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      } elseif {[$pin isOutputSignal]} {
        lappend outputs $pin
      }
    }
    if {[llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
      lassign [buffer_tree [[lindex $outputs 0] getNet]] below_pins below_buffers below_widest
      incr pins $below_pins
      incr buffers [expr {$below_buffers + 1}]
      set widest [expr {max($widest, $below_widest)}]
    } else {
      incr pins
    }
  }
  return [list $pins $buffers $widest]
}

# scan enable tree
lassign [buffer_tree [$block findNet $scan_enable]] enable_pins enable_buffers enable_widest
set line [format "%s reaches %d pins through %d buffers and inverters, with at most %d loads on one net" $scan_enable $enable_pins $enable_buffers $enable_widest]
puts $summary $line
puts "flow: $line"
close $summary

# area and cells
report_design_area > $report_dir/5_detail_area.rpt
report_cell_usage -verbose >> $report_dir/5_detail_area.rpt
