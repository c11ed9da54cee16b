# Routed layout for the hand-off sessions

foreach corner $loaded_corners {
  read_liberty -corner $corner $cell_liberty_dir/sky130_fd_sc_hd__$corner.lib
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/lib/$master$sram_liberty_suffix
  }
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_lef_dir/$master.lef
}
read_def $::env(HANDOFF_DEF)

foreach corner $loaded_corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_DIR)/$design_top.$corner.spef
}
