# Constraints read into a fresh timer

foreach liberty $::env(SDC_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_TOP)

puts "sdc read: start"
read_sdc $::env(SDC_FILE)
puts "sdc read: end"
puts "sdc read: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
