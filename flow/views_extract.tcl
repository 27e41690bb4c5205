source flow/views_common.tcl

# PARASITICS
# The route stages' rules and scale factors, with the nominal set written
# first. A session of its own, as in the route stages, because extraction
# drops the router's patches from the database that it reads.
open_final {slow}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $views/${design}_typ.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $views/${design}_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $views/${design}_fast.spef
