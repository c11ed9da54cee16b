# Design settings

set design_top bullhead_rpd
set thread_count 8

# standard cells at the slow corner
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# SRAM macros
# The macros have typical Liberty only. The flow reads a run-time copy without the
# 0.04 ns transition limit of the address and mask pins, which no listed cell meets.
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set plane_master sky130_sram_1kbyte_1rw1r_8x1024_8
set ring_master sky130_sram_2kbyte_1rw1r_32x512_8
set queue_master sky130_sram_1kbyte_1rw1r_32x256_8
set sram_masters [list $plane_master $ring_master $queue_master]

# routing layers
set signal_layers met1-met4
set clock_layers met3-met4

# the level's own figures
source flow/settings/level.tcl
level_settings design
