source flow/views_common.tcl
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set constraints $::env(VIEW_SDC)                 ;# own or written

open_final [list $corner]
read_spef $views/${design}_$corner.spef

# CONSTRAINTS
# The written file must stand alone. It may source nothing, and in this
# session the installed SDC helpers are not loaded.
if {$constraints eq "own"} {
  set ::clock_tree_built 1
  read_sdc $sdc($mode)
  set_propagated_clock [all_clocks]
} else {
  set written $views/${design}_$mode.sdc
  set file [open $written]
  set text [read $file]
  close $file
  if {[regexp -line {^\s*source\s} $text]} {
    error "$written sources another file"
  }
  read_sdc $written
}

puts [format "SLACK %s %s %s setup %.4f tns %.4f hold %.4f ths %.4f" $mode $corner $constraints \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
