source flow/common.tcl
source flow/settings.tcl
if {[info exists ::env(ECO_THREADS)]} {
  set threads $::env(ECO_THREADS)
  set_thread_count $threads
}
set out $::env(ECO_OUT)
set corner $::env(ECO_CORNER)
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set change [expr {[info exists ::env(ECO_CHANGE)] ? $::env(ECO_CHANGE) : "eco1"}]

# One corner a session, so that the forwarded clocks take their latency
# from it.
load_libraries [list $corner]
read_db $out/$design.odb
set block [ord::get_db_block]

# PARASITICS
# The nominal rules scaled as flow/extract.tcl scales them: 1.12 times the
# capacitance at slow and 0.88 times at fast.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
set factor [dict get {slow 1.12 fast 0.88} $corner]
adjust_rc -cc_factor $factor -gndc_factor $factor
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef

set ::clock_tree_built 1
read_sdc $sdc($mode)
set_propagated_clock [all_clocks]

# PATHS THROUGH THE SPARE CELLS
# Change 2 lists its own spares apart from the list of both changes.
set spares [expr {$change eq "eco1" ? "spares_used.txt" : "${change}_spares.txt"}]
set file [open $out/$spares]
set used [split [string trim [read $file]] \n]
close $file
set report $out/${change}_timing_${mode}_$corner.rpt
close [open $report w]
foreach name $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: $name is not in the database"
  }
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    set figures {}
    foreach delay {max min} {
      set paths [find_timing_paths -through $pin -path_delay $delay]
      if {![llength $paths]} {
        # The SDC cuts hold from spi_sck to clk_core, so the address decode
        # alone has no min path.
        if {$delay eq "max"} {
          error "ECO: no max path through $name/[[$iterm getMTerm] getName]"
        }
        lappend figures "$delay no path"
        continue
      }
      set path [lindex $paths 0]
      lappend figures [format "%s %.3f ns to %s" $delay [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    puts "ECO_TIMING $mode $corner $name ($master) [get_full_name $pin]: [join $figures {, }]"
    set file [open $report a]
    puts $file "$name ($master) [get_full_name $pin]"
    close $file
    report_checks -through $pin -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
    report_checks -through $pin -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
  }
}

# ELECTRICAL LIMITS
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
