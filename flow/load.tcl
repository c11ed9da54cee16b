# Libraries and constraints

source flow/settings/design.tcl
set flow_dir $::env(FLOW_DIR)
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}

read_liberty $cell_liberty
foreach master $sram_masters {
  read_liberty $flow_dir/views/$master.lib
}
