source flow/common.tcl
source flow/settings.tcl
open_stage {slow fast}
set block [ord::get_db_block]

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# UNPLACED CELLS
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
}

global_connect
save_stage
write_def $build/$::env(FLOW_STAGE).def
