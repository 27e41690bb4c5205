source flow/common.tcl
source flow/settings.tcl
source flow/settings_route.tcl
open_stage {slow fast}
source $platform/setRC.tcl
read_sdc $sdc(func)
set_dont_use $dont_use_cells

# TREES
# One tree for clk_core, registers, clock gates and every SRAM clock pin, and
# a small one for spi_sck.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which is
# measured again once the tree exists.
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# scan_en is left free so that the shift paths from Q to SCD are timed and
# get their hold repair here as well.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $setup_slack_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_slack_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]

report_worst_slack -max
report_worst_slack -min
report_tns
global_connect
save_stage
