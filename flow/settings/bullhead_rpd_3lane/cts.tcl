# Three-lane clock tree settings

# west column
# A row of the column with fewer pins than this joins the nearest row, and the pins of a
# row are split by place among leaves of at most this many.
set column_row_minimum 50
set column_leaf_pins 400
set column_riser_masters {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
