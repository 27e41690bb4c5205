source flow/common.tcl

set mode $::env(FLOW_MODE)
load_libraries {slow fast}
read_db $build/$::env(FLOW_STAGE).odb
read_sdc $sdc($mode)
require_constrained $mode
