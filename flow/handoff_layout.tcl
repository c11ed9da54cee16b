# Hand-off abstract and netlists

source flow/settings/design.tcl
source flow/settings/corners.tcl
source flow/settings/finish.tcl
source flow/settings/handoff.tcl
set handoff_dir $::env(HANDOFF_DIR)
set loaded_corners {}
source flow/handoff_load.tcl
set block [ord::get_db_block]

# abstract
# The writer blocks every layer in use over the whole die. Its blockages on other
# layers than blocked_layers are dropped from the written file.
set abstract $handoff_dir/lef/$design_top.lef
write_abstract_lef -bloat_occupied_layers $abstract.full
set source [open $abstract.full]
set lines [split [read $source] "\n"]
close $source
set kept {}
set in_blockage 0
set keep_layer 1
set blocked_found {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_blockage 1
  } elseif {$in_blockage && [regexp {^\s*END\s*$} $line]} {
    set in_blockage 0
    set keep_layer 1
  } elseif {$in_blockage && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set keep_layer [expr {$layer in $blocked_layers}]
    if {$keep_layer} {
      lappend blocked_found $layer
    } else {
      puts "handoff: blockage on $layer dropped from the abstract"
    }
  }
  if {$keep_layer} {
    lappend kept $line
  }
}
if {[lsort $blocked_found] ne [lsort $blocked_layers]} {
  error "handoff: the abstract blocks [lsort $blocked_found], expected [lsort $blocked_layers]"
}
set target [open $abstract.part w]
puts -nonewline $target [join $kept "\n"]
close $target
file rename -force $abstract.part $abstract
file delete $abstract.full
puts "handoff: wrote $abstract"

# physical masters
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in $physical_types || [regexp $fill_pattern [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
set counts [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical} {
    dict incr counts $name
  }
}
dict for {name count} $counts {
  puts [format "handoff: %7d %s left out of the plain netlist" $count $name]
}

# netlists
write_verilog -include_pwr_gnd $handoff_dir/netlist/${design_top}_physical.v
write_verilog -remove_cells $physical $handoff_dir/netlist/$design_top.v
puts "handoff: wrote the netlists with and without physical cells"
