# Scan shift port budgets

source /opt/signoff/sdc.tcl

# Every port against the test clock
set outside [at_mean_arrival clk]
set timed_inputs [get_ports {rst_n presetn s_axis_tdata* s_axis_tkeep* s_axis_tuser* s_axis_tdest* s_axis_tlast s_axis_tvalid m_axis_tready paddr* pwdata* psel penable pwrite scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 $timed_inputs
set_input_delay {*}$outside -max 10.0 $timed_inputs
set_output_delay {*}$outside -min 0.0 [all_outputs]
set_output_delay {*}$outside -max 10.0 [all_outputs]
