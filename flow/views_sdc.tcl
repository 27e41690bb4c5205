source flow/views_common.tcl
set mode $::env(VIEW_MODE)

# CONSTRAINTS
# Read on the final layout with all three corners and their parasitics, as
# the mode is timed.
open_final {slow typ fast}
foreach corner {slow typ fast} {
  read_spef -corner $corner $views/${design}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $sdc($mode)
set_propagated_clock [all_clocks]
set written $views/${design}_$mode.sdc
write_sdc -no_timestamp $written
