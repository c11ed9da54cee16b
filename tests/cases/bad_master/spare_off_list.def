# Spare flop off the list
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 9 ;
    - u_clock_buffer sky130_fd_sc_hd__clkbuf_16 + PLACED ( 1000 2720 ) N ;
    - u_leaf_buffer sky130_fd_sc_hd__clkbuf_4 + PLACED ( 12000 2720 ) N ;
    - u_data_buffer sky130_fd_sc_hd__buf_8 + PLACED ( 20000 2720 ) N ;
    - u_first sky130_fd_sc_hd__dfxtp_1 + PLACED ( 1000 8160 ) FS ;
    - u_second sky130_fd_sc_hd__dfxtp_1 + PLACED ( 12000 8160 ) FS ;
    - u_tap sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 30000 8160 ) FS ;
    - spare_000_conb_1 sky130_fd_sc_hd__conb_1 + FIXED ( 30000 13600 ) N ;
    - spare_000_nand2_1 sky130_fd_sc_hd__nand2_2 + FIXED ( 32300 13600 ) N ;
    - spare_000_sdfrtp_1 sky130_fd_sc_hd__sdfbbp_1 + FIXED ( 1000 13600 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( u_clock_buffer A ) + USE CLOCK ;
    - clk_trunk ( u_clock_buffer X ) ( u_leaf_buffer A ) ;
    - clk_leaf ( u_leaf_buffer X ) ( u_first CLK ) ( u_second CLK ) ( spare_000_sdfrtp_1 CLK ) ;
    - d ( PIN d ) ( u_first D ) + USE SIGNAL ;
    - stage ( u_first Q ) ( u_data_buffer A ) + USE SIGNAL ;
    - stage_buffered ( u_data_buffer X ) ( u_second D ) + USE SIGNAL ;
    - q ( u_second Q ) ( PIN q ) + USE SIGNAL ;
    - spare_000_lo ( spare_000_conb_1 LO ) ( spare_000_nand2_1 A ) ( spare_000_nand2_1 B ) ( spare_000_sdfrtp_1 D ) + USE SIGNAL ;
    - spare_000_hi ( spare_000_conb_1 HI ) ( spare_000_sdfrtp_1 RESET_B ) ( spare_000_sdfrtp_1 SET_B ) + USE SIGNAL ;
END NETS
END DESIGN
