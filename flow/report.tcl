source flow/common.tcl
source flow/settings.tcl
set mode $::env(FLOW_MODE)
set stage $::env(FLOW_PREVIOUS)
set reports $build/reports
file mkdir $reports

# One corner only, so that the forwarded clocks take their latency from it.
load_libraries {slow}
read_db $build/$stage.odb
source $platform/setRC.tcl
read_sdc $sdc($mode)
require_constrained $mode
estimate_parasitics -placement

set report $reports/${stage}_$mode.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} >> $report
report_checks -path_delay max -through [get_pins -of_objects [get_cells -hierarchical *u_macro]] -group_path_count 3 >> $report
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
puts [format "TIMING %s %s slow: WNS %.3f ns, TNS %.3f ns" $mode $stage \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
