source flow/common.tcl
source flow/settings.tcl
source flow/settings_route.tcl
open_stage {slow fast}
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set reports $build/reports
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_route_layer-$max_signal_layer
foreach layer [array names route_adjustment] {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}

# EXTRACTED TIMING
# The antenna stage's diodes and reroutes come after the last timing repair,
# so they can leave setup, slew and capacitance misses behind. The wires are
# extracted in a session of their own, and shift mode is timed in another.
exec openroad -exit -no_init -no_splash -threads $threads flow/extract.tcl >@ stdout 2>@ stderr
exec openroad -exit -no_init -no_splash -threads $threads flow/closure_shift.tcl >@ stdout 2>@ stderr
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build/$::env(FLOW_PREVIOUS)_$corner.spef
}
report_worst_slack -max
report_worst_slack -min

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# SHIFT HOLD
# Each shift endpoint under the hold margin gets a delay cell of its own in
# front of it. Shift has 30 ns of setup to spare and no functional path
# passes the cell.
set closure_hold_cell sg13g2_dlygate4sd3_1
set count 0
set shift_list [open $build/$::env(FLOW_STAGE)_shift_hold.txt]
foreach line [split [string trim [read $shift_list]] "\n"] {
  if {$line eq ""} continue
  lassign $line name slack
  set pin [get_pins $name]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  insert_buffer -buffer_cell $closure_hold_cell -load_pins $pin -buffer_name closure_hold_$count \
    -net_name closure_hold_net_$count -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  puts "CLOSURE shift hold $name slack $slack"
  incr count
}
close $shift_list
puts "CLOSURE $count delay cells for shift hold"

# FUNCTIONAL REPAIR
# As in the routed repair, with scan_en free so that shift paths between
# flops keep their hold margin.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
repair_timing -hold -hold_margin $hold_slack_margin
set_case_analysis 0 [get_ports scan_en]

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# REROUTE
# By name, so that the new wires get the same database ids in every build.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend changed [$net getName]
    }
  }
}
set changed [lsort -unique $changed]
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "CLOSURE [llength $changed] nets routed again"
global_route -end_incremental
set arguments [list -output_drc $reports/closure_drc.rpt -verbose 1]
detailed_route {*}$arguments

# ANTENNAS
# The rounds of the antenna stage again, for the rerouted nets and any gate
# that it left over its ratio. One diode a round left an SRAM input of die B
# over the ratio after both rounds, so each round may add two.
for {set round 0} {$round < $route_repeats && [check_antennas]} {incr round} {
  repair_antennas $antenna_cell -iterations 2 -ratio_margin $antenna_margin
  detailed_route {*}$arguments
}
check_antennas -report_file $reports/closure_antennas.rpt
puts "ROUTE [detailed_route_num_drvs] violations, [expr {[check_antennas] ? "antenna violations left" : "no antenna violation"}]"
global_connect
save_stage
