# REPAIR
set hold_slack_margin 0.05
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too, so no cluster is larger.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60.0
set clock_buffer_distance 100.0

# Branch balance (implementation plan, Clock tree). Registers of every branch
# are delayed to one mean arrival, and the SRAM clock pins lead it by the
# offset that the SRAM read and input hold budgets ask for.
set clock_delay_cell sg13g2_buf_2
set clock_sram_delay_cell sg13g2_buf_8      ;# the SRAM clock pin is a heavy load
set clock_delay_estimate 0.10             ;# ns a delay cell, first round only
set clock_sram_offset 1.0                 ;# ns, SRAM clock pins ahead of the registers
set clock_sram_tolerance 0.15            ;# ns, judged by the clock report

# GLOBAL ROUTE
# Metal2 and Metal3 carry most pin access, so they keep the most room for
# the detailed router.
set route_adjustment(Metal2) 0.65
set route_adjustment(Metal3) 0.5
set route_adjustment(Metal4) 0.15
set route_adjustment(Metal5) 0.15
set congestion_iterations 100
set antenna_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 40                    ;# percent below the rule's ratio

# DETAILED ROUTE
set route_repeats 2                      ;# antenna repair and reroute rounds
