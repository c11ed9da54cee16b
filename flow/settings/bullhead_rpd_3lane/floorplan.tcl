# Three-lane floorplan settings

# outline
# 56% at the floorplan: 2.738 mm2 of macros, cells, taps and spares on a core of
# 3,059.5 x 1,596.6 um, at an aspect of 1.90.
set die_area {0 0 3080 1620}

# The strip reaches the south edge: no south band.
set south_band_height 0

# west column
# The queue keeps release 2.1's place over the s_axis pins, 62 um up, since the entry
# under it showed no congestion at seeds 1 to 3 and a higher queue gained nothing. The
# upper bank stands level with the rings and the lower one bank_gap under it, which
# leaves 142 um for dispatch over the queue.
set shared_arrangement west_column
set column_west 50
set queue_west 50
set queue_raise 60
set bank_gap 120
set dispatch_row_min 100

# Both write ports face the gap, where seven of the nine read address bits of each bank
# also sit, and the read data leaves the column outward. Against read ports facing the
# gap this left fewer congested edges at seeds 1 to 3 and more slack on the bank reads.
set bank_read_side outward

# The channel east of the column carries the lanes' words up to the completion logic
# (105 nets), the upper bank's read data down (32) and lane 0's ring write bus (48).
# With their repair buffers that came to about 210 nets at placement, and 130 um
# (310 tracks) fills it about as much as the ring channels, at about two thirds.
set column_channel 130

# pins
# Two lane ready pins fewer than five lanes, so the gap grows by two pitches and the
# m_axis pins keep their place.
set south_pin_gap 49.2

# north pins, over the west column and then by ring channel from the west
# The APB bus comes down beside the upper bank to its logic in the bank gap. A scan pair
# stands over the channel nearest the north ends of its chain, whose strips split the
# scan flops by x at about 695, 1,158, 1,416, 1,753, 2,076, 2,359 and 2,622 um.
set north_pins {
  {prdata pready pslverr pclk presetn psel penable pwrite paddr pwdata scan_in[0] scan_out[0]}
  {scan_in[1] scan_out[1]}
  {clk rst_n test_mode scan_en scan_in[2] scan_out[2] scan_in[3] scan_out[3] scan_in[4] scan_out[4]}
  {scan_in[5] scan_out[5] scan_in[6] scan_out[6]}
  {scan_in[7] scan_out[7]}
}
