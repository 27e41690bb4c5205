# Die B runs die A's stage scripts unchanged, so that die A's stage inputs and
# results stay as released. Its build folder, thread count and settings are
# laid over die A's each time a script sources them.
rename source source_script

proc source {args} {
  set path [lindex $args end]
  uplevel 1 [list source_script {*}$args]
  switch -- $path {
    flow/common.tcl {
      set ::build $::env(FLOW_BUILD)
      set ::threads $::env(FLOW_THREADS)
      set_thread_count $::threads
    }
    flow/settings.tcl -
    flow/settings_route.tcl {
      uplevel #0 [list source_script $::env(FLOW_SETTINGS)]
    }
  }
}

# A script that starts another session for one of the flow's scripts (the
# extraction) gets that session through this file too.
rename exec exec_command

proc exec {args} {
  set script [lsearch -inline -glob $args flow/*.tcl]
  if {[lindex $args 0] ne "openroad" || $script eq ""} {
    return [uplevel 1 [list exec_command {*}$args]]
  }
  set outer $::env(FLOW_SCRIPT)
  set ::env(FLOW_SCRIPT) $script
  set index [lsearch -exact $args $script]
  set code [catch {uplevel 1 [list exec_command {*}[lreplace $args $index $index flow/level.tcl]]} result options]
  set ::env(FLOW_SCRIPT) $outer
  return -options $options $result
}

source_script $::env(FLOW_SCRIPT)
