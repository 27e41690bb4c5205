source flow/common.tcl
source flow/settings.tcl
source flow/settings_route.tcl

# Shift mode at fast on the extracted wires, in a session of its own because
# a session holds one mode's constraints. Every endpoint under the hold
# margin is listed with its slack.
load_libraries {fast}
read_db $build/$::env(FLOW_PREVIOUS).odb
set ::clock_tree_built 1
read_sdc $sdc(shift)
set_propagated_clock [all_clocks]
read_spef $build/$::env(FLOW_PREVIOUS)_fast.spef

set out [open $build/$::env(FLOW_STAGE)_shift_hold.txt w]
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_slack_margin] {
  puts $out [format "%s %.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $out
