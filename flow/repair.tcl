source flow/common.tcl
source flow/settings.tcl
open_stage {slow fast}
source $platform/setRC.tcl
read_sdc $sdc(func)
require_constrained func
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# SETUP REPAIR
# Clocks are still ideal here, so hold waits for the clock tree.
repair_timing -setup -setup_margin $setup_slack_margin -skip_last_gasp

report_worst_slack -max
report_tns
save_stage
