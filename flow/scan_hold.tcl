source flow/common.tcl
source flow/settings.tcl
source flow/settings_route.tcl
open_stage {slow fast}
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# SHIFT MODE
# The tester's inputs count from the clk_core pin, about 2 ns ahead of the
# chain heads' clock, so the heads need delay that no functional mode asks
# for. Shift paths between flops were repaired with the functional ones.
set ::clock_tree_built 1
read_sdc $sdc(shift)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $hold_slack_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
save_stage
