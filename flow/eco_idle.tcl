# Release 1.2 metal-only ECO

source flow/corners.tcl
source flow/settings/eco.tcl
source flow/settings/route.tcl
source flow/corner_reports.tcl
set eco_dir $::env(ECO_DIR)
read_db $::env(ECO_START)
source flow/constraints.tcl

# constraints behind the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $eco_dir/reports
file mkdir $report_dir
set summary [open $report_dir/eco_summary.rpt w]
set cells_before [llength [$block getInsts]]
set places_before {}
foreach inst [$block getInsts] {
  lappend places_before [$inst getName] [$inst getOrient] {*}[$inst getOrigin] [[$inst getMaster] getName]
}

# timing of release 1.1
proc extract_corners {stage} {
  foreach {corner rules} [list slow $::slow_rules fast $::fast_rules] {
    extract_parasitics -ext_model_file $rules
    write_spef $::eco_dir/${stage}_$corner.spef
    read_spef -corner $corner $::eco_dir/${stage}_$corner.spef
  }
}
extract_corners eco_before
corner_summary "release 1.1"

# spare cells by kind
set kind_of {}
foreach {kind master} $eco_kinds {
  dict set kind_of $master $kind
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(\d+)_} $name -> group]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[dict exists $kind_of $master]} {
    lappend spares([dict get $kind_of $master]) $inst
  } elseif {[string match *conb* $master]} {
    lappend spares(tie) $inst
  }
}
foreach kind [array names spares] {
  set spares($kind) [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares($kind)]
}

proc place_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc group_net {inst level} {
  regexp {^spare_(\d+)_} [$inst getName] -> group
  set net [$::block findNet spare_${group}_$level]
  if {$net eq "NULL"} {
    error "eco: no net spare_${group}_$level"
  }
  return $net
}

# A spare is free while every input sits on its group's tie nets and no output is used.
proc spare_free {inst} {
  set ties [list [[group_net $inst lo] getName] [[group_net $inst hi] getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ni $ties} {
      if {[[$iterm getMTerm] getName] eq "SCD" || [[$iterm getMTerm] getName] eq "SCE" || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      return 0
    }
  }
  if {[info exists ::used([$inst getName])]} {
    return 0
  }
  return 1
}

# A flop counts the run of its scan link as distance, since its Q drives that too, and
# a nor2 counts 100 um more where its group has no buffer left to follow it.
proc spare_penalty {kind inst} {
  if {$kind eq "sdfrtp"} {
    lassign [place_of $inst] x y
    set run 0
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      lassign [place_of [$iterm getInst]] load_x load_y
      set run [expr {max($run, abs($load_x - $x) + abs($load_y - $y))}]
    }
    return $run
  }
  if {$kind eq "nor2"} {
    regexp {^(spare_\d+)_} [$inst getName] -> group
    foreach suffix {buf_1 buf_2} {
      set buffer [$::block findInst ${group}_$suffix]
      if {$buffer ne "NULL" && [spare_free $buffer]} {
        return 0
      }
    }
    return 100000
  }
  return 0
}

proc nearest_spare {kind x y} {
  set best ""
  set best_distance 0
  foreach inst $::spares($kind) {
    if {![spare_free $inst]} {
      continue
    }
    lassign [place_of $inst] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    set distance [expr {$distance + [spare_penalty $kind $inst]}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $kind"
  }
  return $best
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no output"
}

# Returns the net of a source, and the place that stands for it.
proc source_net {source inst} {
  lassign [split $source :] kind name
  set name [string range $source [expr {[string length $kind] + 1}] end]
  switch -- $kind {
    q {
      set register [find_inst $name]
      return [list [[$register findITerm Q] getNet] [place_of $register]]
    }
    net {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        error "eco: no net $name"
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "eco: net $name has no driver"
      }
      return [list $net [place_of [$driver getInst]]]
    }
    fn {
      set function_inst $::chosen($name)
      return [list $::output_net($name) [place_of $function_inst]]
    }
    hi - lo {
      return [list [group_net $inst $kind] {}]
    }
    own {
      return [list [[output_iterm $inst] getNet] {}]
    }
  }
  error "eco: unknown source $source"
}

# Repeaters: a spare buffer, or a group's two inverters in series. Each entry is
# {kind cells}.
set opened_nets {}
set repeaters {}
foreach inst $spares(buf) {
  lappend repeaters [list buf [list $inst]]
}
foreach {kind first second} {inv inv_1 inv_2} {
  foreach inst $spares($kind) {
    if {[string match *_$first [$inst getName]]} {
      set twin [$block findInst [regsub _${first}$ [$inst getName] _$second]]
      if {$twin ne "NULL"} {
        lappend repeaters [list $kind [list $inst $twin]]
      }
    }
  }
}

proc repeater_free {repeater} {
  foreach cell [lindex $repeater 1] {
    if {![spare_free $cell]} {
      return 0
    }
  }
  return 1
}

# Puts a repeater behind net feed and returns the net that it drives.
proc use_repeater {repeater feed target} {
  lassign $repeater kind cells
  foreach cell $cells {
    set ::used([$cell getName]) 1
    set input [$cell findITerm A]
    open_pin $input
    $input connect $feed
    set feed [odb::dbNet_create $::block eco_buffer_[incr ::buffers_used]]
    [output_iterm $cell] connect $feed
    lappend ::eco_nets $feed
    puts $::summary [format "repeater %-20s %s on the way to %s" [$cell getName] [$feed getName] $target]
  }
  return $feed
}

# choose the cells
# Sources that are functions not yet made stand at their anchor later, so a function's
# place is the middle of the sources known when it is reached.
set eco_nets {}
foreach function $eco_functions {
  lassign $function name kind anchor pins output
  if {[regexp {^at:([0-9.]+):([0-9.]+)$} $anchor -> anchor_x anchor_y]} {
    set x [expr {round($anchor_x * 1000)}]
    set y [expr {round($anchor_y * 1000)}]
  } elseif {[regexp {^fn:(.*)} $anchor -> other]} {
    lassign [place_of $chosen($other)] x y
  } elseif {$anchor ne ""} {
    lassign [place_of [find_inst $anchor]] x y
  } else {
    set xs {}
    set ys {}
    foreach {pin source} $pins {
      if {[regexp {^(q|net):} $source] || ([regexp {^fn:(.*)} $source -> other] && [info exists chosen($other)])} {
        lassign [lindex [source_net $source NULL] 1] source_x source_y
        lappend xs $source_x
        lappend ys $source_y
      }
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  }
  set inst [nearest_spare $kind $x $y]
  set used([$inst getName]) 1
  set chosen($name) $inst

  # A weak kind keeps a repeater of its group for a run that leaves the group: a flop,
  # whose Q also drives its scan link, a buffer, and a nor2 the inverter pair, since the
  # other buffer serves the taps of existing nets.
  if {$kind in $eco_weak_kinds} {
    regexp {^(spare_\d+)_} [$inst getName] -> group
    foreach repeater $repeaters {
      if {[lindex $repeater 0] eq [expr {$kind eq "sdfrtp" ? "buf" : "inv"}] && [string match ${group}_* [[lindex $repeater 1 0] getName]] && [repeater_free $repeater]} {
        set reserved([$inst getName]) $repeater
        foreach cell [lindex $repeater 1] {
          set used([$cell getName]) 1
        }
        break
      }
    }
  }

  # the output net
  if {$kind eq "tie"} {
    set output_net($name) [group_net $inst hi]
  } elseif {$output eq "new" && [[output_iterm $inst] getNet] eq "NULL"} {
    set net [odb::dbNet_create $block eco_$name]
    [output_iterm $inst] connect $net
    set output_net($name) $net
  } else {
    set output_net($name) [[output_iterm $inst] getNet]
    if {$output_net($name) eq "NULL"} {
      set output_net($name) [odb::dbNet_create $block eco_$name]
      [output_iterm $inst] connect $output_net($name)
    }
  }
  lappend eco_nets $output_net($name)
  puts [format "eco: %-28s %-6s %s at %.1f %.1f um" $name $kind [$inst getName] {*}[lmap value [place_of $inst] {expr {$value / 1000.0}}]]
  puts $summary [format "function %-28s %-6s %s" $name $kind [$inst getName]]
}

# Connects a load pin to a net. A run longer than eco_hop gets spare buffers about
# eco_hop apart along the way, so that no spare cell drives more wire than it can
# within the slew limit. An existing net is tapped at its copy nearest the load, and its
# long runs start with a buffer beside its driver, so that its other loads see little
# more wire than before. A weak spare cell's output (mode weak) does the same past
# eco_tap.
set buffers_used 0
# Takes a pin off its net. The net's wires go before routing, since they would still
# reach the pin.
proc open_pin {iterm} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_nets $old
    lappend ::opened_nets $old
    $iterm disconnect
  }
}

proc connect_load {iterm net mode} {
  open_pin $iterm
  if {$mode eq "existing"} {
    set net [nearest_copy $net $iterm]
  }
  lappend ::eco_nets $net
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match *conb* [[[$driver getInst] getMaster] getName]]} {
    $iterm connect $net
    return
  }
  if {$mode eq "existing" && [strong_driver $net]} {
    set mode plain
  }
  set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {[info exists ::tap_buffer($key)]} {
    set repeater $::tap_buffer($key)
    unset ::tap_buffer($key)
    unset ::used([[lindex $repeater 1 0] getName])
    lappend ::eco_nets $net
    connect_load $iterm [use_repeater $repeater $net $key] plain
    return
  }
  lassign [place_of [$driver getInst]] x0 y0
  lassign [place_of [$iterm getInst]] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set hop [expr {round($::eco_hop * 1000)}]
  # A weak existing net's new load is a buffer's input, the smallest pin there is,
  # unless the load is that small already.
  set small_load [expr {[[$iterm getMTerm] getName] in {A0 A1} || [string match *buf* [[[$iterm getInst] getMaster] getName]]}]
  if {$length <= ($mode eq "weak" || ($mode eq "existing" && !$small_load) ? round($::eco_tap * 1000) : $hop)} {
    $iterm connect $net
    return
  }
  # Each buffer is the free one within a hop of the last that comes nearest to the load,
  # or within one and a half or two hops where none is nearer; a pair of inverters counts
  # 50 um farther, for its larger input. The summary names a run
  # that finds none.
  # An existing net's first repeater is the one nearest its driver.
  set feed $net
  set x $x0
  set y $y0
  set first [expr {$mode ne "plain"}]
  set steps 0
  set owner [[$driver getInst] getName]
  if {$mode eq "weak" && [info exists ::reserved($owner)]} {
    set repeater $::reserved($owner)
    unset ::reserved($owner)
    foreach cell [lindex $repeater 1] {
      unset ::used([$cell getName])
    }
    set feed [use_repeater $repeater $feed [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lassign [place_of [lindex $repeater 1 end]] x y
    set first 0
  }
  while {$first || abs($x1 - $x) + abs($y1 - $y) > $hop} {
    set buffer ""
    foreach reach_limit [list $hop [expr {$hop * 3 / 2}] [expr {$hop * 2}]] {
      set best_left ""
      foreach candidate $::repeaters {
        if {![repeater_free $candidate] || ($first && [lindex $candidate 0] ne "buf")} {
          continue
        }
        lassign [place_of [lindex $candidate 1 0]] cx cy
        set reach [expr {abs($cx - $x) + abs($cy - $y)}]
        set left [expr {abs($x1 - $cx) + abs($y1 - $cy)}]
        if {[lindex $candidate 0] ne "buf"} {
          set left [expr {$left + 50000}]
        }
        if {$first && $reach <= $reach_limit} {
          set score $reach
        } elseif {$first} {
          continue
        } elseif {$reach <= $reach_limit && $left < abs($x1 - $x) + abs($y1 - $y)} {
          set score $left
        } else {
          continue
        }
        if {$best_left eq "" || $score < $best_left} {
          set buffer $candidate
          set best_left $score
        }
      }
      if {$buffer ne ""} {
        break
      }
    }
    # A first buffer that stands no nearer the driver than the load helps nothing.
    if {$first && $buffer ne "" && $best_left >= abs($x1 - $x0) + abs($y1 - $y0)} {
      if {abs($x1 - $x) + abs($y1 - $y) <= $hop} {
        break
      }
      set first 0
      continue
    }
    if {$buffer eq ""} {
      puts $::summary [format "run left long: no spare buffer ahead of %.1f %.1f um on the way to %s" [expr {$x / 1000.0}] [expr {$y / 1000.0}] [[$iterm getInst] getName]]
      break
    }
    set first 0
    set feed [use_repeater $buffer $feed [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lassign [place_of [lindex $buffer 1 end]] x y
    if {[incr steps] > 60} {
      error "eco: more than 60 repeaters on the way to [[$iterm getInst] getName]"
    }
  }
  $iterm connect $feed
}

# A driver of drive 4 or more, and no flop, takes new wire like a spare cell does.
proc strong_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set master [[$driver getInst] getMaster]
  return [expr {[regexp {_([0-9]+)$} [$master getName] -> drive] && $drive >= 4 && ![string match *df* [$master getName]]}]
}

# Returns the copy of an existing signal nearest to a load: the net itself or one behind
# its buffers, which carry the same value.
proc nearest_copy {net iterm} {
  lassign [place_of [$iterm getInst]] x y
  set best $net
  set best_distance ""
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue candidate]
    set driver [$candidate getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [place_of [$driver getInst]] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y) + ([strong_driver $candidate] ? 0 : 150000)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    foreach load [$candidate getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [string match spare_* [$inst getName]]} {
        continue
      }
      if {[regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
        set output [[output_iterm $inst] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $best
}

# A spare flop's Q already drives its scan link, and a nor2 pulls up slowly, so their
# long runs start with a buffer beside them, as an existing net's do.
proc weak_source {source} {
  if {![regexp {^fn:(.*)} $source -> other]} {
    return 0
  }
  foreach function $::eco_functions {
    if {[lindex $function 0] eq $other} {
      return [expr {[lindex $function 1] in $::eco_weak_kinds}]
    }
  }
  return 0
}

# tap buffers
# Each weak existing net whose new load stands farther than eco_tap gets the free buffer
# nearest its driver, before any longer run takes the buffers, where that buffer stands
# nearer the driver than the load does, and so does each source in eco_buffered_sources,
# which take theirs first.
# The buffer then drives the run.
foreach pass {listed other} {
foreach function $eco_functions {
  lassign $function name kind anchor pins output
  set inst $chosen($name)
  foreach {pin source} $pins {
    if {![regexp {^(q|net):} $source] || ($source in $eco_buffered_sources) != ($pass eq "listed")} {
      continue
    }
    lassign [source_net $source $inst] net
    set iterm [$inst findITerm $pin]
    set net [nearest_copy $net $iterm]
    if {[strong_driver $net] || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    lassign [place_of [[$net getFirstOutput] getInst]] x0 y0
    lassign [place_of $inst] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length <= round($eco_tap * 1000) && $source ni $eco_buffered_sources} {
      continue
    }
    set best ""
    foreach repeater $repeaters {
      if {[lindex $repeater 0] ne "buf" || ![repeater_free $repeater]} {
        continue
      }
      lassign [place_of [lindex $repeater 1 0]] bx by
      set reach [expr {abs($bx - $x0) + abs($by - $y0)}]
      if {$best eq "" || $reach < $best_reach} {
        set best $repeater
        set best_reach $reach
      }
    }
    if {$best ne "" && ($best_reach < $length || $source in $eco_buffered_sources)} {
      set tap_buffer([$inst getName]/$pin) $best
      set used([[lindex $best 1 0] getName]) 1
    }
  }
}
}

# connect the inputs and the outputs
foreach function $eco_functions {
  lassign $function name kind anchor pins output
  set inst $chosen($name)
  foreach {pin source} $pins {
    lassign [source_net $source $inst] net
    connect_load [$inst findITerm $pin] $net [expr {[regexp {^(q|net):} $source] ? "existing" : [weak_source $source] ? "weak" : "plain"}]
  }
  if {[regexp {^pin:(.*)/([^/]+)$} $output -> target_name target_pin]} {
    if {$target_name eq "hold_flop" || $target_name eq "capture_flop"} {
      set target $chosen($target_name)
    } else {
      set target [find_inst $target_name]
    }
    connect_load [$target findITerm $target_pin] $output_net($name) [expr {$kind in $eco_weak_kinds ? "weak" : "plain"}]
    puts "eco: [$target getName]/$target_pin now on [$output_net($name) getName]"
  }
}
puts $summary "spare buffers on long runs: $buffers_used"
puts "eco: spare buffers on long runs: $buffers_used"

# move the capture flop to the APB clock
# In the shift mode the test clock mux gives this tree clk, as for every other pclk register.
set capture $chosen(capture_flop)
lassign [place_of $capture] capture_x capture_y
set best ""
foreach inst [$block getInsts] {
  if {![regexp $eco_capture_clock_of [$inst getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  set driver [[$leaf getFirstOutput] getInst]
  lassign [place_of $driver] driver_x driver_y
  set distance [expr {abs($driver_x - $capture_x) + abs($driver_y - $capture_y)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $leaf
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "eco: no APB clock leaf found"
}
set clock_iterm [$capture findITerm CLK]
set old_leaf [$clock_iterm getNet]
open_pin $clock_iterm
$clock_iterm connect $best
lappend eco_nets $best
puts "eco: [$capture getName]/CLK moved from [$old_leaf getName] to [$best getName]"
puts $summary "capture clock: [$old_leaf getName] to [$best getName]"

# nothing placed may have changed
set places_after {}
foreach inst [$block getInsts] {
  lappend places_after [$inst getName] [$inst getOrient] {*}[$inst getOrigin] [[$inst getMaster] getName]
}
set cells_after [llength [$block getInsts]]
puts $summary "instances: $cells_before before, $cells_after after"
if {$places_after ne $places_before} {
  error "eco: an instance was added, removed, moved or resized"
}

# hand the changed nets to the router
# Nets that only gained pins keep their wires, so that the router adds the branches.
set changed [lsort -unique [lmap net $eco_nets {$net getName}]]
puts $summary "nets with changed pins: [llength $changed]"
set file [open $report_dir/eco_nets.txt w]
puts $file [join $changed "\n"]
close $file
foreach net [lsort -unique $opened_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $summary "nets that lost a pin: [llength [lsort -unique $opened_nets]]"
write_def $eco_dir/eco_connected.def
close $summary
