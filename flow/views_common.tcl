source flow/common.tcl
source flow/settings.tcl

set final [expr {[info exists ::env(VIEW_FINAL)] ? $::env(VIEW_FINAL) : "$build/final"}]
set views [expr {[info exists ::env(VIEW_OUT)] ? $::env(VIEW_OUT) : "$build/views"}]
file mkdir $views

# TYPICAL LIBRARIES
# The flow times only slow and fast, so the kit's typical files are named
# here rather than in the flow's settings, which every stage reads.
set libs(typ) [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach sram $srams {
  lappend libs(typ) $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}

proc open_final {corners} {
  global final design threads
  load_libraries $corners
  read_db $final/$design.odb
  set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : $threads}]
}
