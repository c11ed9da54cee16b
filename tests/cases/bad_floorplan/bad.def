# Bad floorplan for the floorplan check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bullhead_rpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000000 1850000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 8673 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 1836000 FS DO 8673 BY 1 STEP 460 0 ;
COMPONENTS 7 ;
- g_lane\[0\].u_lane.u_plane.u_sram sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 281520 1348540 ) FS ;
- g_lane\[0\].u_lane.u_ring.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 53820 605660 ) W ;
- u_bank_even.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 490000 605660 ) N ;
- u_queue.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1679000 65800 ) N ;
- spare_000_nand2_1 sky130_fd_sc_hd__inv_2 + PLACED ( 1000040 100640 ) N ;
- spare_000_sdfrtp_1 sky130_fd_sc_hd__sdfrtp_1 + FIXED ( 3000040 100640 ) N ;
- u_apb_clock.u_mux sky130_fd_sc_hd__mux2_2 + PLACED ( 3100040 100640 ) N ;
END COMPONENTS
PINS 4 ;
- s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER met2 ( -70 -240 ) ( 70 240 ) + PLACED ( 50000 1849760 ) N ;
- m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER met5 ( -800 -800 ) ( 800 800 ) + PLACED ( 900000 800 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER met2 ( -70 -240 ) ( 70 240 ) + PLACED ( 1500000 240 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER met2 ( -70 -240 ) ( 70 240 ) + PLACED ( 250000 1849760 ) N ;
END PINS
NETS 6 ;
- s_axis_tdata[0] ( PIN s_axis_tdata[0] ) ;
- m_axis_tdata[0] ( PIN m_axis_tdata[0] ) ;
- clk ( PIN clk ) ( u_apb_clock.u_mux A1 ) ;
- pclk ( u_apb_clock.u_mux A0 ) ( spare_000_sdfrtp_1 CLK ) ;
- apb_clk ( u_apb_clock.u_mux X ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
END NETS
END DESIGN
