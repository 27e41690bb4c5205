source flow/common.tcl
source flow/settings.tcl
open_stage {slow fast}
source $platform/setRC.tcl
read_sdc $sdc(func)
set block [ord::get_db_block]

# LEGALIZATION
detailed_placement

# SETUP REPAIR AFTER LEGALIZATION
# Legalizing around the fixed decap and spare runs moves repaired paths by a
# few sites, which costs up to 0.15 ns on the FIR multipliers, so one more
# repair round is run on the legal placement and legalized again.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_slack_margin -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

# UNPLACED CELLS
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
}

report_worst_slack -max
report_tns
global_connect
save_stage
write_def $build/$::env(FLOW_STAGE).def
