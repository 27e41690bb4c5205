source flow/common.tcl
source flow/settings.tcl

# MARGIN PARASITICS
# The closure stage's rounds judge slew and capacitance on wires heavier
# than sign-off's slow corner. A session of its own, as in flow/extract.tcl,
# on the database that the round wrote (CLOSURE_DB), with every coupling and
# ground capacitance scaled by CLOSURE_FACTOR into CLOSURE_SPEF.
load_libraries {slow}
read_db $::env(CLOSURE_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
adjust_rc -cc_factor $::env(CLOSURE_FACTOR) -gndc_factor $::env(CLOSURE_FACTOR)
write_spef $::env(CLOSURE_SPEF)
