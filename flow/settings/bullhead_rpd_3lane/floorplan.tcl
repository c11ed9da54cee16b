# Three-lane floorplan settings

# outline
set die_area {0 0 3080 1620}

# The strip reaches the south edge: no south band.
set south_band_height 0

# west column
set shared_arrangement west_column
set column_west 50
set column_channel 120
set bank_gap 120
set bank_read_side outward
set dispatch_row_min 100
set queue_west 50
set queue_raise 60

# pins
# Two lane ready pins fewer than five lanes, so the gap grows by two pitches and the
# m_axis pins keep their place.
set south_pin_gap 49.2

# north pins, over the west column and then by ring channel from the west
set north_pins {
  {prdata pready pslverr pclk presetn psel penable pwrite paddr pwdata}
  {scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
  {clk rst_n test_mode scan_en scan_in[2] scan_out[2] scan_in[3] scan_out[3]}
  {scan_in[4] scan_out[4] scan_in[5] scan_out[5]}
  {scan_in[6] scan_out[6] scan_in[7] scan_out[7]}
}
