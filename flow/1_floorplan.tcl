# Floorplan, macros, pins, taps and power grid

source flow/load.tcl
source flow/settings/floorplan.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $design_top

# outline
set site_width 0.46
set row_height 2.72
lassign $die_area die_x0 die_y0 die_x1 die_y1
set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + floor(($die_x1 - $core_margin - $core_x0) / $site_width) * $site_width}]
set core_y1 [expr {$core_y0 + floor(($die_y1 - $core_margin - $core_y0) / $row_height) * $row_height}]
initialize_floorplan -die_area $die_area -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $place_site
source $platform_dir/make_tracks.tcl
source flow/constraints.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc micron {value} {
  return [expr {$value / double($::dbu)}]
}

# Rounds a coordinate down to a grid step. The small nudge keeps exact multiples exact.
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc on_grid {value} {
  return [expr {round($value * 200.0) / 200.0}]
}

# Puts an SRAM with its top edge just above a 6.9 um line, at or above (or below) a wanted bottom.
proc sram_bottom {wanted height direction} {
  set top [expr {$wanted + $height - $::sram_top_offset}]
  if {$direction eq "up"} {
    set top [snap_up $top $::sram_top_step]
  } else {
    set top [snap_down $top $::sram_top_step]
  }
  return [on_grid [expr {$top + $::sram_top_offset - $height}]]
}

source flow/macros.tcl

# macro sizes
set db [ord::get_db]
foreach {kind master} [list plane $plane_master ring $ring_master queue $queue_master] {
  set width($kind) [micron [[$db findMaster $master] getWidth]]
  set height($kind) [micron [[$db findMaster $master] getHeight]]
}

proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lassign [list [micron [[$inst getBBox] xMin]] [micron [[$inst getBBox] yMin]] [micron [[$inst getBBox] xMax]] [micron [[$inst getBBox] yMax]]] x0 y0 x1 y1
  puts [format "flow: %-40s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] $orientation $x0 $y0 $x1 $y1]
  return [list $x0 $y0 $x1 $y1]
}

# lane slices
# Rings span the core with equal channels, so every side with pins keeps at least channel_min.
# With the shared memories in a column at the west end, the slices take the core east of
# the column, and the channel between the banks and lane 0 has a width of its own.
if {$shared_arrangement eq "west_column"} {
  set column_x [snap_down [expr {$core_x0 + $column_west}] $site_width]
  set column_east [expr {$column_x + $width(ring)}]
  set first_ring [expr {$column_east + $column_channel}]
  set channel [expr {($core_x1 - $first_ring - $lanes * $width(ring)) / $lanes}]
} else {
  set channel [expr {($core_x1 - $core_x0 - $lanes * $width(ring)) / ($lanes + 1)}]
  set first_ring [expr {$core_x0 + $channel}]
}
if {$channel < $channel_min} {
  error "flow: ring channels of [format %.1f $channel] um are under $channel_min um"
}
puts [format "flow: %d lane slices of %.1f um, ring channels %.1f um" $lanes [expr {$width(ring) + $channel}] $channel]
set ring_y [sram_bottom [expr {$core_y1 - $north_channel - $height(ring)}] $height(ring) down]

# The plane memory hangs under its ring with its bottom edge on a grid line, beside the
# loaders and the turn into the lane column. Its top edge covers part of a grid row in
# the channel to the ring, which carries only the memories' read data.
set plane_y [snap_down [expr {$ring_y - $ring_plane_channel - $height(plane)}] $sram_top_step]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set ring_x [snap_down [expr {$first_ring + $lane * ($width(ring) + $channel)}] $site_width]

  # Mirrored, so that port 1 faces the plane memory and the lane column below and port 0
  # the north channel.
  set box(ring,$lane) [place_sram [lindex $lane_rings $lane 1] $ring_x $ring_y MX]

  # Port 0 faces the loaders below and the ring channel to the west, port 1 the lane
  # column to the east.
  set box(plane,$lane) [place_sram [lindex $lane_planes $lane 1] $ring_x $plane_y R0]
}

# queue and completion banks
if {$shared_arrangement eq "west_column"} {
  # The queue stands over the input registers, which write port 0 from below, with
  # dispatch over it reading port 1. The upper bank stands level with the rings, under
  # the north channel, and the lower bank bank_gap under it. Facing read ports put
  # port 1 of both banks into the gap, where the first registers after them stand;
  # otherwise both write ports face the gap and the read data leaves the column outward.
  set queue_y [sram_bottom [expr {$core_y0 + $queue_raise}] $height(queue) up]
  set queue_x [snap_down [expr {$core_x0 + $queue_west}] $site_width]
  set upper_y $ring_y
  set lower_y [sram_bottom [expr {$upper_y - $bank_gap - $height(ring)}] $height(ring) down]
  set dispatch_row [expr {$lower_y - $queue_y - $height(queue)}]
  if {$dispatch_row < $dispatch_row_min} {
    error "flow: [format %.1f $dispatch_row] um between the queue and the lower bank, under $dispatch_row_min um"
  }
  puts [format "flow: west column %.1f um wide, dispatch row %.1f um, bank gap %.1f um, channel east of it %.1f um" \
    [expr {$column_east - $core_x0}] $dispatch_row [expr {$upper_y - $lower_y - $height(ring)}] $column_channel]
  set bank_orientation(lower) [expr {$bank_read_side eq "gap" ? "R0" : "MX"}]
  set bank_orientation(upper) [expr {$bank_read_side eq "gap" ? "MX" : "R0"}]
  set box(bank,0) [place_sram [lindex $banks 0] $column_x $lower_y $bank_orientation(lower)]
  set box(bank,1) [place_sram [lindex $banks 1] $column_x $upper_y $bank_orientation(upper)]
  set box(queue) [place_sram $queue $queue_x $queue_y R0]
} else {
  # Port 1 of both banks faces the m_axis pins below. The even bank is turned and the odd
  # bank mirrored, so that both write ports face the gap between them. The queue stands
  # over the input registers, which write port 0 from below.
  set bank_y [sram_bottom [expr {$core_y0 + $bank_raise}] $height(ring) up]
  set queue_y [sram_bottom [expr {$core_y0 + $queue_raise}] $height(queue) up]
  set even_x [snap_down $bank_west $site_width]
  set odd_x [snap_down [expr {$even_x + $width(ring) + $bank_gap}] $site_width]
  set queue_x [snap_down [expr {$core_x0 + $queue_west}] $site_width]
  set box(bank,0) [place_sram [lindex $banks 0] $even_x $bank_y R180]
  set box(bank,1) [place_sram [lindex $banks 1] $odd_x $bank_y MX]
  set box(queue) [place_sram $queue $queue_x $queue_y R0]
}

# taps and row cuts
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keeps global placement out of the channels between SRAMs, whose mouths overflow otherwise.
# Repair and legalization may still put buffers there.
proc soft_blockage {x0 y0 x1 y1} {
  if {$x1 - $x0 < 1 || $y1 - $y0 < 1} {
    return
  }
  set blockage [odb::dbBlockage_create $::block [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
  $blockage setSoft
}

# ring channels
# West of each plane memory the channel goes on down to the loader strip, beside port 0's
# address pins. West of lane 0 it starts at the west column's banks, if there is one.
set channels_west [expr {$shared_arrangement eq "west_column" ? $column_east : $core_x0}]
for {set lane 0} {$lane <= $lanes} {incr lane} {
  set west [expr {$lane == 0 ? $channels_west : [lindex $box(ring,[expr {$lane - 1}]) 2]}]
  set east [expr {$lane == $lanes ? $core_x1 : [lindex $box(ring,$lane) 0]}]
  set bottom [expr {$lane == $lanes ? $ring_y : $plane_y}]
  soft_blockage $west $bottom $east [lindex $box(ring,0) 3]
}

# channels over the plane memories
for {set lane 0} {$lane < $lanes} {incr lane} {
  lassign $box(plane,$lane) plane_x0 plane_y0 plane_x1 plane_y1
  soft_blockage $plane_x0 $plane_y1 $plane_x1 $ring_y
}

# north channel
soft_blockage $core_x0 [lindex $box(ring,0) 3] $core_x1 $core_y1

# shared channels
lassign $box(queue) queue_x0 queue_y0 queue_x1 queue_y1
lassign $box(bank,0) even_x0 even_y0 even_x1 even_y1
lassign $box(bank,1) odd_x0 odd_y0 odd_x1 odd_y1
soft_blockage $core_x0 $queue_y0 $queue_x0 $queue_y1

# Keeps the read address pins on the queue's east face clear.
soft_blockage $queue_x1 $queue_y0 [expr {$queue_x1 + $channel_min}] $queue_y1

if {$shared_arrangement eq "west_column"} {
  # west of the banks, with their write address and controls
  soft_blockage $core_x0 $even_y0 $even_x0 $odd_y1

  # The channel east of the column goes on down to the lower bank's bottom, where the
  # lanes' words turn west into the dispatch row and the banks' read data turns east.
  soft_blockage $even_x1 $even_y0 [lindex $box(ring,0) 0] $plane_y
} else {
  # No logic belongs east of the banks in the south band.
  soft_blockage [expr {$odd_x1 + $bank_gap}] $core_y0 $core_x1 $south_band_height
}

# pins
# A bus name stands for its bits in ascending order.
proc port_bits {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$::block getBTerms] {
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {$bits eq ""} {
    error "flow: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Met2 tracks start 0.23 um from the origin at a 0.46 um pitch.
proc pin_row {ports x edge_y pitch} {
  foreach port $ports {
    set track [expr {0.23 + round(($x - 0.23) / 0.46) * 0.46}]
    place_pin -pin_name $port -layer $::pin_layer -location [list $track $edge_y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $x
}

set x [expr {$core_x0 + $south_pin_start}]
foreach group $south_pins {
  set ports [concat {*}[lmap name $group {port_bits $name}]]
  set x [expr {[pin_row $ports $x $die_y0 $pin_pitch] + $south_pin_gap}]
}

# Each group is centred over its ring channel, from the west, and kept inside the core.
# A west column has a group of its own over the banks, ahead of the channel east of it.
set pin_spans {}
if {$shared_arrangement eq "west_column"} {
  lappend pin_spans [list $core_x0 $column_east]
}
for {set channel_index 0} {$channel_index <= $lanes} {incr channel_index} {
  set channel_west [expr {$channel_index == 0 ? $channels_west : [lindex $box(ring,[expr {$channel_index - 1}]) 2]}]
  set channel_east [expr {$channel_index == $lanes ? $core_x1 : [lindex $box(ring,$channel_index) 0]}]
  lappend pin_spans [list $channel_west $channel_east]
}
if {[llength $north_pins] != [llength $pin_spans]} {
  error "flow: [llength $north_pins] groups of north pins for [llength $pin_spans] places"
}
set pins_west [expr {$core_x0 + $north_pin_pitch}]
for {set group 0} {$group < [llength $pin_spans]} {incr group} {
  lassign [lindex $pin_spans $group] channel_west channel_east
  set ports [concat {*}[lmap name [lindex $north_pins $group] {port_bits $name}]]
  set span [expr {([llength $ports] - 1) * $north_pin_pitch}]
  set start [expr {min(max($pins_west, ($channel_west + $channel_east - $span) / 2.0), $core_x1 - $north_pin_pitch - $span)}]
  set pins_west [pin_row $ports $start $die_y1 $north_pin_pitch]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced ne ""} {
  error "flow: ports without a place: $unplaced"
}

source flow/spares.tcl

# power grid
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core_grid -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# Met5 straps cross each SRAM and join the met4 bars of its supply ring.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells [join $sram_masters |] -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# figures
report_design_area
puts [format "flow: die %.1f x %.1f um, core %.2f x %.2f um" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

write_db $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
