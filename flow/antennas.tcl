source flow/common.tcl
source flow/settings.tcl
source flow/settings_route.tcl
open_stage {slow fast}
set reports $build/reports
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_route_layer-$max_signal_layer
foreach layer [array names route_adjustment] {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}
set block [ord::get_db_block]

# MARGIN DIODES
# After detailed routing check_antennas holds a gate to the bare ratio of 200
# without the margin that the global route's repair keeps, so some gates end
# just under it. At an SRAM input the LEF also leaves out the Metal2 inside
# the macro, which adds 40 to 60 to the ratio that the kit's deck reads. Every
# gate pin above these limits, on a layer that has not yet reached its
# driver, gets a diode beside it.
set antenna_cell_limit 180
set antenna_macro_limit 120
check_antennas -verbose -report_file $reports/antenna_ratios.rpt
set margin_pins [exec python3 flow/antenna_margin.py $reports/antenna_ratios.rpt \
  $antenna_cell_limit $antenna_macro_limit {*}$srams]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] $inst
  }
}
global_route -start_incremental
set margin_nets {}
set count 0
foreach line [split [string trim $margin_pins] "\n"] {
  lassign [split $line " "] inst_name pin_name ratio
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set net [$iterm getNet]
  set diode [odb::dbInst_create $block $diode_master "margin_diode_$count"]
  [$diode findITerm A] connect $net
  set box [$iterm getBBox]
  $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $diode setPlacementStatus PLACED
  lappend margin_nets $net
  incr count
  puts "MARGIN $inst_name/$pin_name ratio $ratio"
}
dict for {name inst} $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name inst} $placed {
  $inst setPlacementStatus PLACED
}

# By name, not by handle: the order in which wires are freed sets the
# database ids of the new ones, and handles follow memory addresses.
foreach name [lsort -unique [lmap net $margin_nets {$net getName}]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/antennas_margin_drc.rpt -verbose 1
puts "MARGIN $count diodes, [detailed_route_num_drvs] violations"

# ANTENNA ROUNDS
# The rounds left over from detailed routing and its repair, on the few nets
# that the router laid out longer than the global route had them.
set arguments [list -output_drc $reports/antennas_drc.rpt -verbose 1]
for {set round 0} {$round < $route_repeats && [check_antennas]} {incr round} {
  repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin
  detailed_route {*}$arguments
}
check_antennas -report_file $reports/antennas.rpt
puts "ROUTE [detailed_route_num_drvs] violations, [expr {[check_antennas] ? "antenna violations left" : "no antenna violation"}]"
global_connect
save_stage
