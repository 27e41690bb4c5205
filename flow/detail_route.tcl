source flow/common.tcl
source flow/settings.tcl
source flow/settings_route.tcl
open_stage {slow fast}
set reports $build/reports
file mkdir $reports
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_route_layer-$max_signal_layer
if {![grt::have_routes]} {
  error "the database holds no global routes"
}

# DETAILED ROUTE
set arguments [list \
  -output_drc $reports/detail_route_drc.rpt -verbose 1]
detailed_route {*}$arguments

# ANTENNAS
# Each round of diodes reroutes the nets that they touch, and every reroute
# repeats the pin access of the whole die, so the global route stage leaves
# a wide margin and few rounds remain for here.
for {set round 0} {$round < $route_repeats && [check_antennas]} {incr round} {
  repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin
  detailed_route {*}$arguments
}
check_antennas -report_file $reports/detail_route_antennas.rpt

# RESULT
set markers [detailed_route_num_drvs]
puts "ROUTE $markers violations after detailed routing"
global_connect
save_stage
