# Functional mode

set constraints [file dirname [info script]]
source $constraints/clocks_func.sdc

# Hold the test logic idle in functional mode
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside the shift mode
set_case_analysis 0 [get_ports scan_en]
# The timer passes both clocks through the test clock mux whatever its
# select holds, so the clk input of the mux is cut by hand.
set_disable_timing -from A1 -to X [get_cells u_apb_clock.u_mux]

source $constraints/electrical.sdc
source $constraints/crossings.sdc
source $constraints/ports_func.sdc
