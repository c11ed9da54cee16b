# Scan flop swap

source flow/load.tcl
source flow/settings/scan.tcl
read_db $flow_dir/1_floorplan.odb
source flow/constraints.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [$block findNet $scan_enable]
if {$enable_net eq "NULL"} {
  error "flow: no net $scan_enable"
}

# check the spare flops
# They come in as scan flops from the floorplan and are stitched with the swapped ones,
# so any other scan flop here would join the chains unchecked.
set spares 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL"} {
    continue
  }
  if {![string match spare_* [$inst getName]]} {
    error "flow: [$inst getName] is a scan flop before the swap, and no spare"
  }
  if {[[$inst findITerm SCE] getNet] ne $enable_net || [$scan_data getNet] eq "NULL" || [$scan_data getNet] ne [[$inst findITerm Q] getNet]} {
    error "flow: spare [$inst getName] lacks $scan_enable on SCE or its own Q on SCD"
  }
  incr spares
}
puts "flow: $spares spare scan flops already in place"

# collect plain flops
set flops {}
foreach inst [$block getInsts] {
  if {[regexp $flop_pattern [[$inst getMaster] getName] -> kind drive]} {
    lappend flops [list $inst $scan_prefix${kind}_$drive]
  }
}
puts "flow: [llength $flops] flops to swap"

# swap each flop for its twin
# The twin has two more pins, so the instance is made anew under the same name.
# SCD holds the flop's own output until the chains are stitched after placement.
foreach entry $flops {
  lassign $entry inst twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "flow: no scan twin $twin_name for [$inst getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $enable_net
  set output [$scan_flop findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "scan_q_[incr unused_outputs]"]
  }
  [$scan_flop findITerm SCD] connect [$output getNet]
  incr swapped($twin_name)
}
global_connect

# report
foreach twin_name [lsort [array names swapped]] {
  puts [format "flow: %6d %s" $swapped($twin_name) $twin_name]
}
foreach inst [$block getInsts] {
  if {[regexp $flop_pattern [[$inst getMaster] getName]]} {
    error "flow: [$inst getName] is still a plain flop"
  }
}
puts "flow: $scan_enable drives [llength [$enable_net getITerms]] pins"
report_design_area

write_db $flow_dir/2_scan.odb
