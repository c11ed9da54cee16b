# Fill, supplies, final files and routed timing

source flow/corners.tcl
source flow/settings/finish.tcl
source flow/corner_reports.tcl
read_db $flow_dir/8_eco.odb
source flow/constraints.tcl

# constraints behind the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report_dir $flow_dir/reports
file mkdir $report_dir
set summary [open $report_dir/9_finish_summary.rpt w]
set clock_report $report_dir/9_finish_clocks.rpt
close [open $clock_report w]

# fill the rows
set allowed_file [open [file dirname $::env(FLOW_DONT_USE)]/allowed.txt]
set fill_masters [lsearch -all -inline -regexp [split [string trim [read $allowed_file]] "\n"] $fill_pattern]
close $allowed_file
filler_placement $fill_masters
check_placement -verbose

# join supply pins
foreach pattern $power_pins {
  add_global_connection -net $power_net -pin_pattern $pattern -power
}
foreach pattern $ground_pins {
  add_global_connection -net $ground_net -pin_pattern $pattern -ground
}
global_connect

# rules after fill
# The fill and decap cells are checked against the routed wires.
detailed_route -check_only -output_drc $report_dir/9_finish_drc.rpt
set violations [violation_count $report_dir/9_finish_drc.rpt]
puts $summary "router violations after fill: $violations"
puts "flow: router violations after fill: $violations"
set antennas [check_antennas -report_file $report_dir/9_finish_antennas.rpt]
puts $summary "antenna violations: $antennas"
puts "flow: antenna violations: $antennas"

# unrouted nets and loose supplies
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts $summary "unrouted nets: [llength $unrouted] [lrange $unrouted 0 9]"
puts "flow: unrouted nets: [llength $unrouted]"
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts $summary "supply pins not on their supply: [llength $loose] [lrange $loose 0 9]"
puts "flow: supply pins not on their supply: [llength $loose]"

# final files
# Extraction drops the router's patches, so the files are written ahead of it.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

# cells and area
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : [regexp $fill_pattern [$master getName]] ? "fill" : [$master getType]}]
  dict incr counts $kind
}
puts $summary "instances: [llength [$block getInsts]] ($counts)"
puts "flow: instances: [llength [$block getInsts]] ($counts)"
report_design_area > $report_dir/9_finish_area.rpt
report_cell_usage -verbose >> $report_dir/9_finish_area.rpt

# extract each corner
# The slow corner takes the rules' largest capacitance, the fast one their least.
foreach {corner rules} [list slow $slow_rules fast $fast_rules] {
  extract_parasitics -ext_model_file $rules
  write_spef $flow_dir/final_$corner.spef
  read_spef -corner $corner $flow_dir/final_$corner.spef
}

# routed timing
clock_summary "routed" $clock_report
corner_summary "routed"
sram_balance "routed" $sram_masters
close $summary
set timing_report $report_dir/9_finish_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock -digits 3 > $timing_report
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock -digits 3 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/9_finish_limits.rpt

# The files stand for inspection, but the stage fails on any of these.
if {$violations > 0 || $antennas > 0 || [llength $unrouted] > 0 || [llength $loose] > 0} {
  error "flow: $violations router violations, $antennas antenna violations, [llength $unrouted] unrouted nets, [llength $loose] loose supply pins"
}
