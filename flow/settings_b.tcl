# FLOORPLAN
# Die B's die area limit takes the place of die A's starting utilization.
# The core is fixed at 3,193 sites by 406 rows (1,532.64 x 1,534.68 um), so
# that the die stays at 2,245 um whatever the synthesis gives. The side is
# set just under the grid, because 1532.64 / 0.48 rounds up to 3,194 sites
# in floating point.
set core_utilization 0.65
set core_side_um 1532.5

# PLACEMENT
# A 9 x 9 spare grid as on die A, where the 150 um reach alone would allow 8 x 8
# groups and too little spare area.
set spare_pitch_um 171.0
set place_density 0.70

# REPAIR
# Fanout repair builds buffer trees sized from the load first, in place of
# the chains of sg13g2_buf_1 that lengthened die A's worst paths.
set fanout_trees 1
