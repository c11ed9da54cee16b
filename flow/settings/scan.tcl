# Scan settings

set scan_chains 8
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
# The scan ports' budgets count from this clock, so each chain starts on one of its flops.
set scan_port_clock clk

# each plain flop and its scan twin of the same drive
set flop_pattern {^sky130_fd_sc_hd__(df[a-z]+)_([0-9]+)$}
set scan_prefix sky130_fd_sc_hd__s

# stitching by location
set scan_output_buffer sky130_fd_sc_hd__buf_2
set scan_band_height 27.2

# the level's own figures
source flow/settings/level.tcl
level_settings scan
