# Finishing settings

# Fill and decap cells from the cell list fill the rows after routing.
set fill_pattern {^sky130_fd_sc_hd__(decap|fill)_[0-9]+$}

# supplies
set power_net VDD
set ground_net VSS
set power_pins {^VPWR$ ^VPB$ ^vccd1$}
set ground_pins {^VGND$ ^VNB$ ^vssd1$}

# the level's own figures
source flow/settings/level.tcl
level_settings finish
