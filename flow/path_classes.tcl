# Worst paths by class

source flow/corners.tcl
source flow/settings/cts.tcl
set stage $::env(CLASS_STAGE)
read_db $flow_dir/$stage.odb
source flow/constraints.tcl

# Clocks are propagated once the tree stands.
set tree_stages {6_cts 7_route 8_eco}
if {$stage in $tree_stages} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  read_spef -corner slow $::env(CLASS_SPEF)
} else {
  estimate_parasitics -placement
}

# Returns the pins of the SRAM instances of one master whose names match a pattern.
proc sram_pins {master pattern} {
  set pins {}
  foreach sram [get_cells -filter "ref_name==$master" *] {
    foreach pin [get_pins -of_objects $sram -filter "direction==input"] {
      if {[string match $pattern [get_property $pin lib_pin_name]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc sram_outputs {masters} {
  set pins {}
  foreach master $masters {
    foreach sram [get_cells -filter "ref_name==$master" *] {
      lappend pins {*}[get_pins -of_objects $sram -filter "direction==output"]
    }
  }
  return $pins
}

# shared macros
set block [ord::get_db_block]
source flow/macros.tcl

# Returns the pins of some macro instances whose names match a pattern, in one direction.
proc macro_pins {insts pattern direction} {
  set pins {}
  foreach inst $insts {
    foreach pin [get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]] -filter "direction==$direction"] {
      if {[string match $pattern [get_property $pin lib_pin_name]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc registers {pattern} {
  return [get_cells -filter "is_sequential==true" $pattern]
}

set bank_outputs [macro_pins $banks dout1* output]
# Each bank's wrapper holds only the registers of its read data.
set bank_registers {}
foreach bank $banks {
  lappend bank_registers {*}[registers "[join [lrange [path_levels $bank] 0 end-1] .].*"]
}
set bank_writes {}
foreach pattern {din0* wmask0* addr0* csb0 web0} {
  lappend bank_writes {*}[macro_pins $banks $pattern input]
}
set lane_ring_writes [macro_pins [lmap entry $lane_rings {lindex $entry 1}] din0* input]
set lane_registers [registers g_lane*]
set input_bus_ends [concat $lane_registers [registers u_input.g_stage*]]

set stream_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tuser* s_axis_tdest* s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready s_axis_lane_ready* m_axis_tdata* m_axis_tlast m_axis_tvalid}]
set decoder_registers [get_cells -filter "is_sequential==true" *u_column_decoder.*]

# Returns the enable pins of one kind of clock gate: the lane gates, the FIFO and word
# queue entries' gates, or the other banks' gates. The classes start at registers,
# since the counters' gates also open on the reset.
proc gate_enables {kind} {
  set pins {}
  foreach gate [get_cells -filter "ref_name==$::clock_gate_master" *] {
    set name [get_full_name $gate]
    if {[regexp {\.u_lane\.u_gate\.u_gate$} $name]} {
      set gate_kind lane
    } elseif {[regexp {\.g_entry} $name]} {
      set gate_kind entry
    } else {
      set gate_kind other
    }
    if {$gate_kind eq $kind} {
      lappend pins [get_pins -of_objects $gate -filter "lib_pin_name==GATE"]
    }
  }
  return $pins
}

# class name, then the arguments that select its paths
# The crossings are left out: the flow's SDC leaves the test clock mux free, so the
# APB registers take both clocks here and every crossing class would show pclk paths.
set classes [list \
  [list "stream inputs" -from $stream_inputs] \
  [list "stream outputs" -to $stream_outputs] \
  [list "plane writes (din0)" -to [sram_pins $plane_master din0*]] \
  [list "plane writes (address, enable, mask)" -to [concat [sram_pins $plane_master addr0*] [sram_pins $plane_master csb0] [sram_pins $plane_master web0] [sram_pins $plane_master wmask0*]]] \
  [list "ring writes (din0)" -to [sram_pins $ring_master din0*]] \
  [list "ring writes (address, enable, mask)" -to [concat [sram_pins $ring_master addr0*] [sram_pins $ring_master csb0] [sram_pins $ring_master web0] [sram_pins $ring_master wmask0*]]] \
  [list "queue writes" -to [concat [sram_pins $queue_master din0*] [sram_pins $queue_master addr0*] [sram_pins $queue_master csb0] [sram_pins $queue_master web0]]] \
  [list "SRAM read ports (address, enable)" -to [concat [sram_pins $plane_master addr1*] [sram_pins $plane_master csb1] [sram_pins $ring_master addr1*] [sram_pins $ring_master csb1] [sram_pins $queue_master addr1*] [sram_pins $queue_master csb1]]] \
  [list "SRAM read data (half cycle)" -from [sram_outputs $sram_masters]] \
  [list "column loop" -from $decoder_registers -to $decoder_registers] \
  [list "gate enables, lane gates" -from [all_registers] -to [gate_enables lane]] \
  [list "gate enables, FIFO entries" -from [all_registers] -to [gate_enables entry]] \
  [list "gate enables, other banks" -from [all_registers] -to [gate_enables other]] \
  [list "register to register, clk" -from [all_registers -clock clk] -to [all_registers -clock clk]] \
  [list "bank read data (half cycle)" -from $bank_outputs] \
  [list "bank registers to output registers" -from $bank_registers -to [registers u_output.*]] \
  [list "bank writes" -to $bank_writes] \
  [list "lane words to completion" -from $lane_registers -to [registers u_completion.*]] \
  [list "input bus" -from [registers u_input.*] -to $input_bus_ends] \
  [list "dispatch to the lanes" -from [registers u_dispatch.*] -to $lane_registers] \
  [list "ring write bus (din0 of lane rings)" -to $lane_ring_writes] \
]

# report each class
set report [open $::env(CLASS_REPORT) w]
puts $report [format "Worst setup paths by class, stage %s, slow corner" $stage]
puts $report [format "%-40s %9s  %s" class slack "start -> end"]
foreach class $classes {
  set name [lindex $class 0]
  set paths [find_timing_paths -corner slow -path_delay max {*}[lrange $class 1 end] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts $report [format "%-40s %9s" $name "no paths"]
    puts "classes: $name: no paths"
    continue
  }
  set path [lindex $paths 0]
  set line [format "%-40s %+9.3f  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $report $line
  puts "classes: $line"
}
close $report
