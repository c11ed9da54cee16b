# Scan shift mode

set constraints [file dirname [info script]]
source $constraints/clocks_shift.sdc

# Put the pclk domain on clk through the test clock mux, and drive every
# internal reset from rst_n. scan_en stays free, so shift and capture paths
# are both timed, capture between the two domains included.
set_case_analysis 1 [get_ports test_mode]
# The timer passes both inputs of the test clock mux whatever its select
# holds, so the pclk input is cut by hand.
set_disable_timing -from A0 -to X [get_cells u_apb_clock.u_mux]

source $constraints/electrical.sdc
source $constraints/ports_shift.sdc
