# Rows around the partitions

source $::env(DESIGN_DIR)/spine.tcl

# Cut the rows back from every partition: by the keep-out along the spine
# edges, so that the router reaches each partition pin from the spine, and
# across the whole channel between the pairs, which carries wires only.
# Cut rows serve better than blockages here, because the global placer
# charges every blockage against each fence's free area.
lassign [dict get [spine_geometry] west_channel] - channel_lly - channel_ury
cut_rows -halo_width_x $::env(PARTITION_KEEPOUT) -halo_width_y [expr {$channel_ury - $channel_lly}]
