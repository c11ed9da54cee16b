# Clock tree settings

# Tree cells are the listed clock buffers above drive 1, which is too weak for the
# slow corner. Drive 16 is barred from repair but free in the tree.
set clock_buffer_pattern {^sky130_fd_sc_hd__clkbuf_([2-9]|1[0-9])$}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
# Bound on the spread of clk's register arrivals, given to the tree builder and held by
# the clock report on the routed tree at every corner.
set clock_skew_limit 0.2

# clock trunk
# One repeater halves the 1,100 um from the root to the spine.
set trunk_clock clk
set trunk_master sky130_fd_sc_hd__clkbuf_16
set trunk_repeaters 1

# lane clock gates
# A gate further than this from the middle of its registers is moved there before the tree.
set clock_gate_master sky130_fd_sc_hd__sdlclkp_4
set gate_distance_limit 150

# repair
set hold_margin 0.1
set port_buffer_master sky130_fd_sc_hd__buf_4
