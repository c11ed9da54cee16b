# Three-lane routing settings

# repair on global routes
# The route pads took clk's hold from 0.100 ns after the tree to 0.004 ns on global
# routes, and the ECO stage's hold cells then cost 0.21 ns of setup.
set route_hold_repair 1
