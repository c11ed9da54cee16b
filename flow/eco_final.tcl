# Release 1.2 final layout

source flow/corners.tcl
source flow/corner_reports.tcl
set eco_dir $::env(ECO_DIR)
read_def $eco_dir/eco_spliced.def
source flow/constraints.tcl

# constraints behind the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report_dir $eco_dir/reports
set summary [open $report_dir/eco_summary.rpt a]

# checks
detailed_route -check_only -output_drc $report_dir/eco_drc.rpt
set violations [violation_count $report_dir/eco_drc.rpt]
puts $summary "router violations: $violations"
puts "eco: router violations: $violations"
set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
puts $summary "antenna violations: $antennas"
puts "eco: antenna violations: $antennas"
set opens [check_wiring]
puts $summary "wiring faults: $opens"
puts "eco: wiring faults: $opens"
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
puts "eco: unrouted nets: [llength $unrouted]"

# final files
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

# timing of release 1.2
foreach {corner rules} [list slow $slow_rules fast $fast_rules] {
  extract_parasitics -ext_model_file $rules
  write_spef $eco_dir/final_$corner.spef
  read_spef -corner $corner $eco_dir/final_$corner.spef
}
corner_summary "release 1.2"
set timing_report $report_dir/eco_timing.rpt
set capture_inputs [get_pins -of_objects [get_nets eco_capture_mux] -filter "direction==input"]
report_checks -corner slow -path_delay max -through [get_nets eco_idle] -format full_clock -digits 3 > $timing_report
report_checks -corner slow -path_delay max -through [get_nets eco_lane4_planes] -format full_clock -digits 3 >> $timing_report
report_checks -corner fast -path_delay min -to $capture_inputs -format full_clock -digits 3 >> $timing_report
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 3 >> $timing_report
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_limits.rpt
close $summary

if {$violations > 0 || $antennas > 0 || [llength $unrouted] > 0 || $opens > 0} {
  error "eco: $violations router violations, $antennas antenna violations, [llength $unrouted] unrouted nets, $opens wiring faults"
}
