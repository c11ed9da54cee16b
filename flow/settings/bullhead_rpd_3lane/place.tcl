# Three-lane placement settings

# output registers
# They stand at the west end of the strip, over the m_axis pins and output_reach east of
# the last one, up to output_height from the south edge.
set output_members {u_output.}
set output_pins m_axis_*
set output_reach 40
set output_height 120

# lane parts
# The completion logic stands in the west column at the height of the plane-to-ring
# channels, so words from the lane column took those channels, 35 nets a lane, and
# overflowed them. The word queue stands in the strip with the loaders, so that the
# words run west along the strip and up the channel east of the column.
set loader_members {u_plane_fifo u_segment_fifo u_plane_loader u_segment_loader u_word_queue}

# The strip comes out about 20% full. At 0.48 the completion logic and lane 0's word
# queue packed the foot of the channel east of the column, and 0.40 left half the
# edges over there at placement.
set place_density 0.40
