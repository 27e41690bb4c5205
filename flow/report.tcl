source flow/common.tcl
source flow/settings.tcl
set mode $::env(FLOW_MODE)
set stage $::env(FLOW_PREVIOUS)
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set reports $build/reports
file mkdir $reports

# One corner only, so that the forwarded clocks take their latency from it.
load_libraries [list $corner]
read_db $build/$stage.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

# CLOCKS
# Once a tree exists the SDC measures the port budgets against it.
set tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree 1
    break
  }
}
set ::clock_tree_built $tree
read_sdc $sdc($mode)
require_constrained $mode
if {$tree} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set report $reports/${stage}_${mode}_$corner.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded >> $report
report_checks -path_delay max -through [get_pins -of_objects [get_cells -hierarchical *u_macro]] -group_path_count 3 >> $report
report_checks -path_delay min -through [get_pins -of_objects [get_cells -hierarchical *u_macro]] -group_path_count 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# FORWARDED CLOCKS
# Before the tree the sample clocks are ideal at their pins. Their clock-out
# path (flop and pad) is reported here, because it will later be added to
# every port path that they capture or launch.
if {$mode ne "shift"} {
  foreach port {adc_clk vid_clk} {
    report_checks -unconstrained -through [get_pins u_pad_$port/c2p] -format full >> $report
  }
}
puts [format "TIMING %s %s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $mode $stage $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
