# Placement settings

# The loader strips come out about 46% full. At 0.55 they packed their south-west corners
# and global routing left about 400 gcell edges over on met1 and met3, where 0.48 leaves
# 20 to 24, each a track over. At 0.45 the lane logic spread and the ring channels
# overflowed more.
set place_density 0.48

# The floorplan is judged at placement seeds 1 to 3. FLOW_SEED picks another for such a run.
set place_seed 1
if {[info exists ::env(FLOW_SEED)]} {
  set place_seed $::env(FLOW_SEED)
}

# Cells swell where global routes crowd, up to this density. Without it the edges over
# capacity after the tree came to 21 to 247 as the floorplan moved by a few microns;
# with it, 6 to 9 over three seeds.
set routability_max_density 0.6

# conb_1 beside some cells breaks npc.2
set tie_master sky130_fd_sc_hd__conb_1
set tie_padding 1

# lane parts
# Cells whose path starts with a lane's path, or with these, belong to that lane. Its
# loaders and FIFOs go under its plane memory, the rest into the column beside it.
set slice_members {u_input.g_stage[%d].}
set loader_members {u_plane_fifo u_segment_fifo u_plane_loader u_segment_loader}

# Unnamed logic joins the part of most of its neighbours on nets of few pins.
set label_fanout_limit 32
set label_passes 40

# congestion estimate
# Global routing capacity held back per layer, as a flat block with SRAMs routed with.
set route_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set route_fanout_limit 500

# the level's own figures
source flow/settings/level.tcl
level_settings place
