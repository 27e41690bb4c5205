set clk_core_period 9.259
source [file join [file dirname [info script]] lilac_gc_common.sdc]
source [file join [file dirname [info script]] lilac_gc_sample.sdc]

# MODE
# Functional mode: scan off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
