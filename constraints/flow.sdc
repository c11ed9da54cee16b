# Layout constraints

set constraints [file dirname [info script]]
source $constraints/clocks_func.sdc
source $constraints/electrical.sdc
source $constraints/crossings.sdc
source $constraints/ports_func.sdc

# test_mode and scan_en stay free here, so that placement, the clock tree and
# repair see shift and capture paths as well as functional ones.
set outside [at_mean_arrival clk]

# scan_en switches only in the shift mode (40 ns clock, 10 ns port budget) and
# is held at 0 in the functional mode. It takes the shift budget's share of the
# period here, 2.4 ns of 8.333, in place of the streams' 3.8 ns. That still
# leaves its buffer tree under a quarter of the 28.8 ns that the shift mode gives.
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$outside -max 2.4 [get_ports scan_en]

# scan_en reaches pclk's registers only in the shift mode, where their domain runs
# on clk at 40 ns and sign-off times it. Here the clk to pclk crossing bound held
# it 1.1 ns short, and repair took the whole clock for out of reach and spent
# less on the real clk paths.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks pclk]

# test_mode is static: it changes only while both resets are asserted, so its
# paths through the reset test muxes to the reset pins need no timing. The
# sign-off modes hold it by case analysis.
set_input_delay {*}$outside 0.0 [get_ports test_mode]
set_false_path -from [get_ports test_mode]

# The APB ports reach clk registers only through the test clock mux, where
# the shift mode times them against clk at its own period. Cut those paths
# here, since the functional budgets of the ports are set against pclk.
set apb_inputs [get_ports {paddr* pwdata* psel penable pwrite}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_false_path -from $apb_inputs -to [get_clocks clk]
# As above, for the outputs
set_false_path -from [get_clocks clk] -to $apb_outputs
