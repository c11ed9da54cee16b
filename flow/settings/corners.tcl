# Corner settings

# hold corner
set fast_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

# SRAM LEFs
# These are run-time copies that give each input pin an antenna gate area (the top
# make's views target writes them). The kit's LEFs have none, so the router would not
# protect the nets into the macros.
set sram_lef_dir build/signoff/views

# extraction rules
# The calibre-derived rules give the capacitance that sign-off extracts. The plain
# extractor's rules give about half of it.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set slow_rules $rules_dir/rules.openrcx.sky130A.max.calibre
set fast_rules $rules_dir/rules.openrcx.sky130A.min.calibre

# the level's own figures
source flow/settings/level.tcl
level_settings corners
