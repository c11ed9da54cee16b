# Libraries at the slow and fast corners

source flow/settings/design.tcl
source flow/settings/corners.tcl
set flow_dir $::env(FLOW_DIR)
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_lef_dir/$master.lef
}

# The SRAMs have a typical view only, which serves both corners.
define_corners slow fast
read_liberty -corner slow $cell_liberty
read_liberty -corner fast $fast_liberty
foreach master $sram_masters {
  read_liberty -corner slow $flow_dir/views/$master.lib
  read_liberty -corner fast $flow_dir/views/$master.lib
}
