# Floorplan settings

# outline
# The outline is fixed at RTL freeze for 56% at the floorplan, capped just under 7 mm2.
set die_area {0 0 3740 1870}
set core_margin 10
set place_site unithd

# Cells, taps and macros over the core. On met1 to met4 a final 68% routed clean and 74% did not.
set utilization_limit 70

# bands from the south edge
# The south band holds the queue, the banks and the shared logic. The lane loaders fill
# the strip between it and the plane memories, 366 um tall (about 41% full).
set south_band_height 545

# macro channels
set channel_min 35
set north_channel 40
set ring_plane_channel 40
set macro_halo 4

# shared macros
# The queue and the banks stand in the south band (south_band) or in a column at the
# west end (west_column).
set shared_arrangement south_band

# The banks start over the m_axis pins with their read ports facing them, and both write
# ports face the 120 um gap between them, where the completion logic stands. With a 60 um
# gap kept free, that logic spread along the banks' top edges and global routing
# overflowed there (run 012). The queue stands over the input registers, 60 um up.
set bank_west 800
set bank_gap 120
set bank_raise 50
set queue_west 50
set queue_raise 60

# The router reached SRAM pins best with each top edge about 1 um above a multiple of 6.9 um.
set sram_top_step 6.9
set sram_top_offset 1.0

# taps
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# pins
set pin_layer met2
set pin_pitch 4.6
set south_pin_start 40
set south_pin_gap 40

# streams from the west end, each bus from bit 0
set south_pins {
  {s_axis_tdata s_axis_tkeep s_axis_tuser s_axis_tdest s_axis_tlast s_axis_tvalid s_axis_tready s_axis_lane_ready}
  {m_axis_tdata m_axis_tlast m_axis_tvalid m_axis_tready}
}

# north pins by ring channel, from the west
# Pins come down the ring channels, and each channel between rings already carries one
# lane's ring write bus and its neighbour's read address. The APB bus therefore takes
# the two western channels, above its logic at the west end of the south band, and each
# scan pair takes the channel nearest the north ends of its chain. Three met2 tracks
# apart, 33 pins span the 44 um of a channel.
set north_pin_pitch 1.38
set north_pins {
  {prdata pready pslverr scan_in[0] scan_out[0]}
  {pclk presetn psel penable pwrite paddr pwdata scan_in[1] scan_out[1]}
  {clk rst_n test_mode scan_en scan_in[2] scan_out[2] scan_in[3] scan_out[3]}
  {scan_in[4] scan_out[4] scan_in[5] scan_out[5]}
  {scan_in[6] scan_out[6]}
  {scan_in[7] scan_out[7]}
}

# power grid
# Sized for a drop of 3% (54 mV) per rail at 300 mW, with each SRAM at 6 mW. Fed only at
# the east and west ends, a met5 strap carries the current of its 27.2 um band: at twice
# the mean current density the drop midway is about 20 mV (1.1%). The met4 straps between
# met5 straps and the met1 rails between met4 straps add under 0.1 mV. The met5 straps are
# pins over their whole length, so a feed from above drops far less.
set rail_width 0.48
set met4_width 1.6
set met4_pitch 27.14
set met4_offset 13.57
set met5_width 3.2
set met5_pitch 27.2
set met5_offset 13.6

# the level's own figures
source flow/settings/level.tcl
level_settings floorplan
