# Clock tree settings

# Tree cells are the listed clock buffers above drive 1, which is too weak for the
# slow corner. Drive 16 is barred from repair but free in the tree.
set clock_buffer_pattern {^sky130_fd_sc_hd__clkbuf_([2-9]|1[0-9])$}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
# Bound on the spread of clk's register arrivals, given to the tree builder and held by
# the clock report on the routed tree at every corner.
set clock_skew_limit 0.2

# tree style
# builder: release 2.1's tree, with the builder's trees below the leaves, gates and test
# clock mux, evened out by pads. levels: the fixed-depth tree of run 027, with level and
# cluster buffers of its own below the trunk. FLOW_CLOCK_TREE picks one for a run.
set clock_tree_style builder
if {[info exists ::env(FLOW_CLOCK_TREE)]} {
  set clock_tree_style $::env(FLOW_CLOCK_TREE)
}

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

# repair
# Setup repair aims past zero so that the sign-off keeps its 0.25 ns goal at the slow
# corner; the sign-off's extraction read setup about 0.17 ns above the flow's.
set setup_margin 0.2
set hold_margin 0.1
set port_buffer_master sky130_fd_sc_hd__buf_4

# fixed-depth tree
# Ungated registers are grouped by place into level groups of about an entry bank's
# size, and every gate's or level buffer's registers into clusters of at most 24 flops
# in a box of at most 150 um a side. An SRAM clock pin counts as 4 flops. A group
# lighter than the merge share of the most joins its nearest neighbour.
set level_max_weight 160
set level_max_span 600
set level_master sky130_fd_sc_hd__clkbuf_16
set cluster_max_weight 24
set cluster_max_span 150
set cluster_masters {8 sky130_fd_sc_hd__clkbuf_4 40 sky130_fd_sc_hd__clkbuf_8}
set sram_sink_weight 4
set merge_share 0.35
# A cluster buffer stands this share of the way from its gate or level buffer to the
# middle of its sinks.
set gate_cluster_reach 0.0
set level_cluster_reach 0.0
# Fewer south band pins than this join the strip leaf above them, and each south band
# leaf drives at most this weight of pins within this span, in um.
set level_band_leaf_minimum 20
set band_leaf_weight 400
set band_leaf_span 700
# A lane gate's feed stands this share of the way from the spine to the gate.
set lane_feed_share 0.5

# Level buffers and pads take these sizes, cluster buffers those, and gates these
# drives of their own kind, in up to this many rounds. Drive 1 swings a level buffer's
# delay with its clusters' sizes. A size is kept where the mean arrival ends at most
# the tolerance past the latest unit's and the output slew stays under the bound, and
# where it brings the mean at least the hysteresis nearer.
set tree_masters {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cluster_sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set gate_drives {1 2 4}
set tree_rounds 4
set tree_tolerance 0.01
set tree_slew_limit 0.45
set tree_hysteresis 0.03
# A unit that ends more than this early after sizing gets a pad at its input. Cluster
# buffers keep the size that their weight gives unless cluster_sizing is 1, which
# brings each toward its unit's mean plus the allowance; resized, they moved the load
# of their level buffer and with it the whole unit (run 027).
set pad_threshold 0.1
set cluster_sizing 0
set cluster_allowance 0.03
