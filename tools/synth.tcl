# Synthesis of bullhead_rpd

set top bullhead_rpd
set out_dir build/synth
if {[info exists ::env(SYNTH_OUT)] && $::env(SYNTH_OUT) ne ""} {
    set out_dir $::env(SYNTH_OUT)
}
set rtl_files $argv
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram_masters {
    sky130_sram_1kbyte_1rw1r_8x1024_8
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_32x256_8
}

if {![llength $rtl_files]} {
    error "synth: no RTL files given"
}
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner first, since the first library sets the units
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
# The SRAM macros have a typical view only
foreach master $sram_masters {
    read_liberty $kit/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
}

# Estimate wires from the technology and cell LEF
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
    read_lef $kit/sky130_sram_macros/lef/$master.lef
}

# Bar the cells off the list
set handle [open build/cells/dont_use.txt]
set dont_use [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $dont_use] < 10} {
    error "synth: implausible dont-use list ([llength $dont_use] cells)"
}
# Scan flops are put in by the scan swap after the floorplan, so synthesis
# must not take them as muxed flops. Probe cells carry metal on every layer
# and block routing above them.
set kept_for_layout {
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
}
set_dont_use [concat $dont_use $kept_for_layout]

# Keep registers by name and value, as the RTL holds them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Defines of the level's design description, such as its lane count
set define_options {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend define_options -define $define
    }
}
read_rtl -top $top {*}$define_options {*}$rtl_files
link_design $top

# Keep the instantiated cells (clock gates, test clock mux) as written
set kept_cells [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*"]

# Keep each synchronizer, found by its first stage
set synchronizer_names {}
foreach register [get_cells -hierarchical *.first_stage*] {
    lappend synchronizer_names [regsub {\.first_stage[^.]*$} [get_full_name $register] ""]
}
set synchronizers [get_cells -hierarchical [lsort -unique $synchronizer_names]]
puts "synth: [llength $kept_cells] instantiated cells and [llength $synchronizers] synchronizers kept"
set_dont_touch [concat $kept_cells $synchronizers]

read_sdc -read_dir /opt/signoff constraints/flow.sdc

# Aim at 80% of the period. Scan muxes, the clock tree, real wires and repair
# take the rest, which the estimate does not see.
set_layout_estimate -figures {aim 0.8}

set start [clock seconds]
synthesize -stages $out_dir/stages
puts "synth: synthesis took [expr {[clock seconds] - $start}] s"

# Write the netlist and the reports
write_netlist -flat $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_worst_slack -max > $out_dir/timing.rpt
report_tns >> $out_dir/timing.rpt
report_checks -path_count 40 -format end >> $out_dir/timing.rpt
report_checks -path_count 5 >> $out_dir/timing.rpt
report_check_types >> $out_dir/timing.rpt
report_self_check
