source flow/common.tcl
source flow/settings.tcl
open_stage {slow fast}
source $platform/setRC.tcl
read_sdc $sdc(func)
require_constrained func
estimate_parasitics -placement

# ELECTRICAL REPAIR
# test_mode and scan_en are held by case analysis in every mode, and
# repair_design leaves constant nets alone, so they are freed for this step.
# Their nets reach every clock gate and scan flop.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {test_mode scan_en}]

# SETUP REPAIR
# Clocks are still ideal here, so hold waits for the clock tree.
repair_timing -setup -setup_margin $setup_slack_margin -skip_last_gasp

report_worst_slack -max
report_tns
save_stage
