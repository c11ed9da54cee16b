# Spare cell settings

# group content
# Each entry gives the kind used in instance names, the master and the count.
set spare_cells {
  sdfrtp sky130_fd_sc_hd__sdfrtp_1 2
  mux2 sky130_fd_sc_hd__mux2_2 1
  nand2 sky130_fd_sc_hd__nand2_2 2
  nor2 sky130_fd_sc_hd__nor2_2 2
  buf sky130_fd_sc_hd__buf_2 2
  inv sky130_fd_sc_hd__inv_2 2
}
set spare_tie_kind conb
set spare_tie_master sky130_fd_sc_hd__conb_1

# Flop pins that are not tied low. SCD holds the flop's own output until the chains are
# stitched, as the scan swap leaves swapped flops.
set spare_flop_pins {CLK clock SCE scan_enable SCD own_output RESET_B high}
set spare_clock_port clk

# pclk spares
# After placement the flops of every group within spare_pclk_reach of these units move to
# the net behind the test clock mux, so that a fix to the APB registers or the crossings
# finds flops on pclk. The reset synchronizers join them, found as the units of the cells
# that take spare_test_reset_port and spare_test_mode_port.
set spare_pclk_mux u_apb_clock.u_mux
set spare_pclk_units {u_apb u_control_crossing u_status_crossing}
set spare_test_reset_port rst_n
set spare_test_mode_port test_mode
set spare_pclk_reach 150

# grid
# At a 141 um pitch no point of the core is more than 100 um from a grid point.
set spare_pitch 141
set spare_edge_margin 10
set spare_group_rows 2

# A point on a macro or a channel moves up to 60 um, in 10 um steps, to a clear place.
# Groups stay 20 um clear of the macro halos, where the memories' pins are reached.
set spare_shift 60
set spare_shift_step 10
set spare_macro_clearance 20

# the level's own figures
source flow/settings/level.tcl
level_settings spares
