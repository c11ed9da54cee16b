# Three-lane clock tree settings

# west column
# A row of the column with fewer pins than this joins the nearest row, and the pins of a
# row are split by place among leaves of at most this many.
set column_row_minimum 50
set column_leaf_pins 400
set column_riser_masters {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# lane clock gates
# Lane 0's word queue entry gates stand in the channel east of the column, 550 um from
# its other inner gates. With one feed over both, the pads took none of those gates, and
# they stayed 0.5 ns early.
set inner_feed_span 400
# A feed at its gates' middle stood 860 um from lane 0's first cell at seed 3 and took
# 0.50 ns of slew on that cell's net. No pad was taken on lane 0, which ended 0.3 ns
# early after the tree and 0.5 ns early routed. Halfway, the cell and the feed each
# drive half the wire.
set inner_feed_share 0.5
