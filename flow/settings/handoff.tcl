# Hand-off settings

# sign-off corners and their cell libraries
set handoff_corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set cell_liberty_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# The SRAMs have a typical view only. Every corner reads the kit's own file, as
# sign-off does, and not the flow's copy without the address pin limit.
set sram_liberty_suffix _TT_1p8V_25C.lib

# abstract
# Only these layers stay blocked over the block. The met5 straps are supply pins that
# the chip feeds at their ends, and the chip routes nothing on the wells or li1.
set blocked_layers {met1 met2 met3 met4}

# physical cells, left out of the plain netlist together with the fill pattern's cells
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}

# the level's own figures
source flow/settings/level.tcl
level_settings handoff
