# Repair on extracted wires

source flow/corners.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/corner_reports.tcl
read_db $flow_dir/7_route.odb
source flow/constraints.tcl

# constraints behind the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report_dir $flow_dir/reports
file mkdir $report_dir
set summary [open $report_dir/8_eco_summary.rpt w]

# Extracts both corners and reads the wires back in.
proc extract_corners {stage} {
  foreach {corner rules} [list slow $::slow_rules fast $::fast_rules] {
    extract_parasitics -ext_model_file $rules
    write_spef $::flow_dir/${stage}_$corner.spef
    read_spef -corner $corner $::flow_dir/${stage}_$corner.spef
  }
}

# timing of the routed layout
extract_corners 8_eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/8_eco_limits_before.rpt
corner_summary "routed"

# repair round
# A detailed route can run far longer than its global route, as round an SRAM to a pin on
# its far edge (0.77 ns of slew against 0.5 at a ring's data input). Limits and setup
# are repaired on the extracted wires and the touched nets routed again. Hold is
# repaired only where it is under eco_hold_floor, because hold cells added here once
# broke setup.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
set hold_worst [worst_slack -min -corner fast]
puts $summary "hold before the repair round: [format %.3f $hold_worst] ns"
if {$hold_worst < $eco_hold_floor} {
  repair_timing -hold -hold_margin $hold_margin
}

# swap cells that break npc.2
# Each pair has one footprint, so nothing moves; the touched nets are routed again.
foreach {master twin} $npc_swaps {
  set_dont_use $master
  set swapped 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      $inst swapMaster [[ord::get_db] findMaster $twin]
      incr swapped
    }
  }
  puts $summary "$master swapped for $twin: $swapped"
  puts "flow: $master swapped for $twin: $swapped"
}

set_placement_padding -masters $tie_master -left $tie_padding -right $tie_padding
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/8_eco_drc.rpt -verbose 1
write_db $flow_dir/8_eco.odb

# checks
set violations [violation_count $report_dir/8_eco_drc.rpt]
puts $summary "router violations: $violations"
puts "flow: router violations: $violations"
set antennas [check_antennas -report_file $report_dir/8_eco_antennas.rpt]
puts $summary "antenna violations: $antennas"
puts "flow: antenna violations: $antennas"
extract_corners 8_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/8_eco_limits.rpt
corner_summary "after the repair round"
close $summary
