# Clock domain crossings and asynchronous resets

# The four-phase handshakes between clk and pclk hold their data, request and
# acknowledge for at least two destination cycles, so one clk period bounds
# each crossing path without regard to the clock trees.
set crossing_bound 8.333

# Bound the control and status handshakes from clk to pclk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold is not checked across asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Bound the control and status handshakes from pclk to clk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold is not checked across asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Both resets are asserted asynchronously and released through their own
# synchronizers, so their ports carry a bound and no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The reset synchronizers take care of release timing
set_false_path -hold -from [get_ports {rst_n presetn}]
