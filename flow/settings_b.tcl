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

# CLOCK TREE
# Revision 2 of die B builds a lighter tree (implementation plan, Die B
# revision 2). Repeaters on the trunk stand 200 um apart, which removes a
# level from most branches, and each leaf buffer takes the smallest size
# whose slew at slow stays under 0.15 ns on placement estimates, 80% of
# sign-off's 150 ps at typical once typical's faster cells are taken off.
# Upper levels keep the tree builder's sizes, because smaller ones there
# added 1.1 ns of insertion delay. A gated branch's delay chain stands
# below its gate.
set clock_buffer_distance 200.0
set clock_size_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_size_slew 0.150
set clock_size_height 0
set clock_balance_below_gate 1
