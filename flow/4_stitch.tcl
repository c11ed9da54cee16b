# Scan chain stitching

source flow/load.tcl
source flow/settings/scan.tcl
read_db $flow_dir/3_place.odb
source flow/constraints.tcl
source flow/spare_clocks.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# collect scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}
set flop_count [llength $flops]
puts "flow: $flop_count scan flops"
foreach flop $flops {
  set is_flop([$flop getName]) 1
}

proc clock_pin {flop} {
  foreach pin {CLK CLK_N} {
    set iterm [$flop findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "flow: no clock pin on [$flop getName]"
}

# Traces a clock net back to its ports through buffers, gates and muxes, but not their enables or selects.
proc clock_roots {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set key [$net getName]
  if {[info exists ::roots($key)]} {
    return $::roots($key)
  }
  set ::roots($key) {}
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      set pin [[$input getMTerm] getName]
      if {[$input isInputSignal] && $pin ni {S GATE SCE DE}} {
        lappend found {*}[clock_roots [$input getNet]]
      }
    }
  }
  set ::roots($key) [lsort -unique $found]
  return $::roots($key)
}

proc domain {flop} {
  return [clock_roots [[clock_pin $flop] getNet]]
}

# Tells buffers and inverters, which the search below looks through.
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![info exists ::is_flop([$inst getName])]}]
}

# Lists the input pins that a net reaches through repeaters, and whether a port hangs on the way.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[net_loads [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend loads port
  }
  return $loads
}

# Finds the driver of a net behind repeaters: an instance, port or NULL.
proc net_source {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  if {[llength [$net getBTerms]] > 0} {
    return port
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            return [net_source [$input getNet]]
          }
        }
      }
      return $inst
    }
  }
  return NULL
}

# find synchronizer first stages
# A first stage feeds only the D pin of a flop on its own clock, and takes its D from another
# clock, a port or a constant. It stays right ahead of its second stage, so no chain ends on it.
set pairs 0
foreach flop $flops {
  set loads {}
  foreach iterm [net_loads [[$flop findITerm Q] getNet]] {
    if {!($iterm ne "port" && [$iterm getInst] eq $flop && [[$iterm getMTerm] getName] eq "SCD")} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || $loads eq "port"} {
    continue
  }
  set load [lindex $loads 0]
  set second [$load getInst]
  if {![info exists is_flop([$second getName])] || [[$load getMTerm] getName] ne "D" || [domain $second] ne [domain $flop]} {
    continue
  }
  set source [net_source [[$flop findITerm D] getNet]]
  if {$source eq "NULL" || $source eq "port"} {
    set source_kind constant_or_port
  } elseif {[info exists is_flop([$source getName])]} {
    set source_kind [expr {[domain $source] eq [domain $flop] ? "same" : "crossing"}]
  } elseif {[lsearch -exact [lmap input [$source getITerms] {$input isInputSignal}] 1] < 0} {
    set source_kind constant_or_port
  } else {
    set source_kind logic
  }
  if {$source_kind ne "same" && $source_kind ne "logic"} {
    set next_stage([$flop getName]) $second
    set has_first_stage([$second getName]) 1
    puts "flow: first stage [$flop getName] ($source_kind) goes ahead of [$second getName]"
    incr pairs
  }
}
puts "flow: $pairs synchronizer first stages kept ahead of their second stages"

# group flops into units
# A unit is a flop with the stages that must follow it.
set units {}
foreach flop $flops {
  if {[info exists has_first_stage([$flop getName])]} {
    continue
  }
  set unit [list $flop]
  set stage $flop
  while {[info exists next_stage([$stage getName])]} {
    set stage $next_stage([$stage getName])
    lappend unit $stage
  }
  set box [[lindex $unit 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend units [list $x $y $unit]
}
set unit_flops 0
foreach unit $units {
  incr unit_flops [llength [lindex $unit 2]]
}
if {$unit_flops != $flop_count} {
  error "flow: units hold $unit_flops of $flop_count flops"
}

# Takes units in bands of rows, alternating direction, from the north down or from the south up.
proc serpentine {units direction} {
  set band $::scan_band_height
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set row [expr {int(floor(($direction eq "down" ? -$y : $y) / $band))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $unit]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

proc flop_total {units} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  return $total
}

# Splits units sorted on one axis into parts of about equal flop counts.
proc split_units {units parts} {
  set total [flop_total $units]
  set result {}
  set part {}
  set count 0
  set index 1
  foreach unit $units {
    lappend part $unit
    incr count [llength [lindex $unit 2]]
    if {$index < $parts && $count >= $total * $index / double($parts)} {
      lappend result $part
      set part {}
      incr index
    }
  }
  lappend result $part
  return $result
}

# order flops by strip
# Each chain runs down the west half of its strip and back up the east half, so both ends lie near its north pins.
set order {}
foreach strip [split_units [lsort -real -index 0 $units] $scan_chains] {
  lassign [split_units [lsort -real -index 0 $strip] 2] west east
  foreach unit [concat [serpentine $west down] [serpentine $east up]] {
    lappend order {*}[lindex $unit 2]
  }
}

# cut into balanced chains
# Where a cut would end a chain on a first stage, the single flop before it moves to the next chain.
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $flop_count / $scan_chains}]
  if {$end < $flop_count && [info exists next_stage([[lindex $order [expr {$end - 1}]] getName])]} {
    set move [expr {$end - 2}]
    while {$move >= $start && ([info exists next_stage([[lindex $order $move] getName])] || [info exists has_first_stage([[lindex $order $move] getName])])} {
      incr move -1
    }
    if {$move < $start} {
      error "flow: no single flop to move at the end of chain $chain"
    }
    set single [lindex $order $move]
    set order [linsert [lreplace $order $move $move] [expr {$end - 1}] $single]
  }
  lappend chains [lrange $order $start [expr {$end - 1}]]
  set start $end
}

# Moves falling-edge flops to the head of their chain, so that each bit still advances once a cycle.
set falling 0
set sorted {}
foreach chain $chains {
  set head {}
  set tail {}
  foreach flop $chain {
    if {[$flop findITerm CLK_N] ne "NULL"} {
      lappend head $flop
      incr falling
    } else {
      lappend tail $flop
    }
  }
  lappend sorted [concat $head $tail]
}
set chains $sorted
puts "flow: $falling falling-edge flops at chain heads"

# Puts a flop on the scan ports' clock alone at the head of a chain that starts on another
# clock. The scan inputs' budget counts from that clock's mean arrival, so a pclk flop there
# took the clk tree's latency on a bound across the clocks that ignores latency. The APB
# flops also reach clk through the test clock mux, so only a flop on clk alone qualifies.
set moved 0
set sorted {}
foreach chain $chains {
  set head [lindex $chain 0]
  if {[domain $head] ne [list $scan_port_clock] && [$head findITerm CLK_N] eq "NULL"} {
    set index 0
    foreach flop $chain {
      set name [$flop getName]
      if {[domain $flop] eq [list $scan_port_clock] && [$flop findITerm CLK_N] eq "NULL"
          && ![info exists next_stage($name)] && ![info exists has_first_stage($name)]} {
        set chain [linsert [lreplace $chain $index $index] 0 $flop]
        incr moved
        puts "flow: [$flop getName] moved ahead of [$head getName] at a chain head"
        break
      }
      incr index
    }
  }
  lappend sorted $chain
}
set chains $sorted
puts "flow: $moved chain heads moved to a $scan_port_clock flop"

# Removes a cell whose outputs drive nothing, and then its drivers that drive nothing else.
proc remove_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getBTerms]] > 0} {
        return
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          return
        }
      }
    } else {
      lappend inputs $net
    }
  }
  set dead_outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend dead_outputs [$iterm getNet]
    }
  }
  puts "flow: removed [[$inst getMaster] getName] [$inst getName]"
  odb::dbInst_destroy $inst
  foreach net $dead_outputs {
    odb::dbNet_destroy $net
  }
  foreach net [lsort -unique $inputs] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_unloaded [$iterm getInst]
      }
    }
  }
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "flow: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# stitch
set buffer_master [$db findMaster $scan_output_buffer]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops_in_chain [lindex $chains $chain]
  set previous [port_net "$scan_in_port\[$chain\]"]
  set length 0.0
  set last_x {}
  set spares 0
  foreach flop $flops_in_chain {
    if {[string match spare_* [$flop getName]]} {
      incr spares
    }
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$flop findITerm Q] getNet]
    set box [$flop getBBox]
    if {$last_x ne ""} {
      set length [expr {$length + abs([$box xMin] - $last_x) + abs([$box yMin] - $last_y)}]
    }
    set last_x [$box xMin]
    set last_y [$box yMin]
  }

  # Frees the scan output from its tie in the netlist and drives it from the last flop through a buffer.
  set output_net [port_net "$scan_out_port\[$chain\]"]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_unloaded $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $output_net
  $buffer setLocation $last_x $last_y
  $buffer setPlacementStatus PLACED
  puts [format "flow: chain %d has %d flops, %d of them spares, %.0f um from flop to flop" $chain [llength $flops_in_chain] $spares [expr {$length / $dbu}]]
}
global_connect

write_db $flow_dir/4_stitch.odb
