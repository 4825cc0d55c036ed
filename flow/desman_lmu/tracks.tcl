# Routing tracks

# Put the signal layers on the cells' grid (0.48 um sites, 3.78 um rows of
# nine 0.42 um steps), the same grid as the partition's, so that the pins of
# every placed copy land on a track.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# keep the kit's pitches on the grid layers
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
