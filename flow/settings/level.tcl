# Level settings

# A level other than the five-lane block names its folder in FLOW_LEVEL. The files there
# hold only the figures that differ, and each is read after the file of the same name here.
proc level_settings {name} {
  if {![info exists ::env(FLOW_LEVEL)] || $::env(FLOW_LEVEL) eq ""} {
    return
  }
  set file flow/settings/$::env(FLOW_LEVEL)/$name.tcl
  if {[file exists $file]} {
    uplevel 1 [list source $file]
  }
}
