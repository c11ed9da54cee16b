# Functional port budgets

source /opt/signoff/sdc.tcl

# Streams against clk
set outside [at_mean_arrival clk]
set stream_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tuser* s_axis_tdest* s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready s_axis_lane_ready* m_axis_tdata* m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_input_delay {*}$outside -max 3.8 $stream_inputs
set_output_delay {*}$outside -min 0.0 $stream_outputs
set_output_delay {*}$outside -max 4.3 $stream_outputs

# Scan ports against clk
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_input_delay {*}$outside -max 3.8 [get_ports scan_in*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
set_output_delay {*}$outside -max 4.3 [get_ports scan_out*]

# APB against pclk
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr* pwdata* psel penable pwrite}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$outside -min 0.0 $apb_inputs
set_input_delay {*}$outside -max 10.0 $apb_inputs
set_output_delay {*}$outside -min 0.0 $apb_outputs
set_output_delay {*}$outside -max 10.0 $apb_outputs
