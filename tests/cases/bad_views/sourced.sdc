# Constraints of block.v that source a file and compute a delay
create_clock -name clk -period 10.000000 [get_ports {clk}]
source clocks.sdc
set_input_delay [expr {0.2 * 10}] -clock [get_clocks {clk}] -max [get_ports {en}]
