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
