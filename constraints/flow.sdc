# Layout constraints

set constraints [file dirname [info script]]
source $constraints/clocks_func.sdc
source $constraints/electrical.sdc
source $constraints/crossings.sdc
source $constraints/ports_func.sdc

# test_mode and scan_en stay free here, so that placement, the clock tree and
# repair see shift and capture paths as well as functional ones. Both are
# timed against clk as stream inputs are.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -max 3.8 [get_ports {test_mode scan_en}]

# The APB ports reach clk registers only through the test clock mux, where
# the shift mode times them against clk at its own period. Cut those paths
# here, since the functional budgets of the ports are set against pclk.
set apb_inputs [get_ports {paddr* pwdata* psel penable pwrite}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_false_path -from $apb_inputs -to [get_clocks clk]
# As above, for the outputs
set_false_path -from [get_clocks clk] -to $apb_outputs
