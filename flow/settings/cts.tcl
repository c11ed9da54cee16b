# Clock tree settings

# Tree cells are the listed clock buffers above drive 1, which is too weak for the
# slow corner. Drive 16 is barred from repair but free in the tree.
set clock_buffer_pattern {^sky130_fd_sc_hd__clkbuf_([2-9]|1[0-9])$}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
# Bound on the spread of clk's register arrivals, given to the tree builder and held by
# the clock report on the routed tree at every corner.
set clock_skew_limit 0.2

# clock trunk
# The H-tree has three levels below its two spine buffers, so eight leaves split the
# strip into slices of 465 um.
set trunk_clock clk
set test_clock pclk
set trunk_master sky130_fd_sc_hd__clkbuf_16
set trunk_levels 3
# A south band leaf with fewer pins would end its tree about 0.5 ns early.
set band_leaf_minimum 200

# branch pads
# A branch more than the tolerance early gets a pad buffer of one of these sizes at its
# root, in up to this many rounds.
set pad_masters {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set pad_rounds 8
set pad_tolerance 0.03
set test_mode_port test_mode

# branch trim
# After the pads on global routes, the root cell of a branch still early is resized,
# in up to this many rounds, where its output slew stays clear of the 0.5 ns limit.
set trim_masters {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set trim_rounds 3
set trim_slew_limit 0.4
set test_mux_clock_pin A1

# lane clock gates
# A gate further than this from the middle of its registers is moved there before the tree.
set clock_gate_master sky130_fd_sc_hd__sdlclkp_4
set clock_gate_pattern sky130_fd_sc_hd__sdlclkp_*
set gate_distance_limit 150
# The gates behind a lane gate share one feed on its tree's first cell unless they span
# more than this, in um (0 keeps one feed a lane).
set inner_feed_span 0
# An inner feed stands this share of the way from the first cell to its gates' middle.
set inner_feed_share 1.0

# repair
# Setup repair aims past zero so that the sign-off keeps its 0.25 ns goal at the slow
# corner; the sign-off's extraction read setup about 0.17 ns above the flow's.
set setup_margin 0.2
set hold_margin 0.1
set port_buffer_master sky130_fd_sc_hd__buf_4

# the level's own figures
source flow/settings/level.tcl
level_settings cts
