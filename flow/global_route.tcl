source flow/common.tcl
source flow/settings.tcl
source flow/settings_route.tcl
open_stage {slow fast}
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports

# ROUTING MODEL
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_route_layer-$max_signal_layer
foreach layer [array names route_adjustment] {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $reports/global_route_congestion.rpt -verbose

# TIMING REPAIR
# Wires now follow their routes. scan_en stays free, as after the tree.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_slack_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_slack_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_repair.rpt

# ANTENNAS
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $reports/global_route_antennas.rpt

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
global_connect
save_stage
