# SRAM macros by lane

# find macros by master
set planes {}
set rings {}
set queues {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $plane_master} {
    lappend planes $inst
  } elseif {$master eq $ring_master} {
    lappend rings $inst
  } elseif {$master eq $queue_master} {
    lappend queues $inst
  }
}
set lanes [llength $planes]
if {$lanes == 0 || [llength $queues] != 1 || [llength $rings] != $lanes + 2} {
  error "flow: expected one plane and one ring per lane, a queue and two banks; found [llength $planes] planes, [llength $rings] rings of 512x32, [llength $queues] queues"
}

# find the lane of each plane memory
# The lane is the first level of the instance path at which the plane memories differ.
proc path_levels {inst} {
  return [split [string map {\\ {}} [$inst getName]] "./"]
}
set first_levels [path_levels [lindex $planes 0]]
set lane_level -1
for {set level 0} {$level < [llength $first_levels] && $lane_level < 0} {incr level} {
  foreach plane $planes {
    if {[lindex [path_levels $plane] $level] ne [lindex $first_levels $level]} {
      set lane_level $level
    }
  }
}
if {$lane_level < 0} {
  error "flow: plane memory names do not tell the lanes apart"
}
set lane_planes {}
foreach plane $planes {
  set lane_name [lindex [path_levels $plane] $lane_level]
  if {![regexp {(\d+)\D*$} $lane_name -> lane]} {
    error "flow: no lane number in [$plane getName]"
  }
  lappend lane_planes [list $lane $plane]
}
set lane_planes [lsort -integer -index 0 $lane_planes]

# match each ring to its lane by the path above the lane level
set lane_rings {}
set banks {}
foreach ring $rings {
  set ring_prefix [lrange [path_levels $ring] 0 $lane_level]
  set owner -1
  foreach entry $lane_planes {
    lassign $entry lane plane
    if {[lrange [path_levels $plane] 0 $lane_level] eq $ring_prefix} {
      set owner $lane
    }
  }
  if {$owner < 0} {
    lappend banks $ring
  } else {
    lappend lane_rings [list $owner $ring]
  }
}
set lane_rings [lsort -integer -index 0 $lane_rings]
if {[llength $lane_rings] != $lanes || [llength $banks] != 2} {
  error "flow: [llength $lane_rings] rings matched to $lanes lanes and [llength $banks] banks left"
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set queue [lindex $queues 0]



# Keeps the path of each lane's own instance, the parent of its plane memory's wrapper.
foreach entry $lane_planes {
  lassign $entry lane plane
  set name [string map {\\ {}} [$plane getName]]
  set lane_length [string length [join [lrange [path_levels $plane] 0 end-2] .]]
  set lane_path($lane) [string range $name 0 $lane_length]
}
