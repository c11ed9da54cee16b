# Ports of a Liberty model

read_liberty $::env(LIBERTY_FILE)
foreach cell [get_lib_cells */*] {
  puts "liberty ports: cell [get_name $cell]"
  foreach pin [get_lib_pins -of_objects $cell] {
    # list bus bits, not the buses
    if {[$pin is_bus] || [$pin is_bundle]} {
      continue
    }
    puts "liberty ports: port [get_name $cell] [get_name $pin] [get_property $pin direction]"
  }
}
puts "liberty ports: done"
