source flow/common.tcl
set corner $::env(INPUT_CORNER)
set mode $::env(INPUT_MODE)
set database $::env(CHECK_DB)
set spef $::env(INPUT_SPEF)
set out $::env(INPUT_OUT)
file mkdir $out

# Setup is judged at the slow corner and hold at the fast one. Each mode and
# corner has a session of its own, so that forwarded clocks take their
# latency from one corner and no mode's constraints stay behind.
set check [dict get {slow max fast min} $corner]

# PORTS BY MODE
# Every mode in which the specification budgets these inputs.
set constrained {
  func  {adc_data {adc_data[*]} spi_mosi spi_mosi}
  mbist {adc_data {adc_data[*]} spi_mosi spi_mosi}
  shift {adc_data {adc_data[0] adc_data[1] adc_data[2] adc_data[3]} spi_mosi spi_mosi}
}

load_libraries [list $corner]
read_db $database
read_spef $spef
set ::clock_tree_built 1

# INPUT_SDC replaces the mode's constraints, for a damaged copy.
read_sdc [expr {[info exists ::env(INPUT_SDC)] ? $::env(INPUT_SDC) : $sdc($mode)}]
set_propagated_clock [all_clocks]

set rows {}
set failed 0
# Paths into a scan input (the chain heads on adc_data[3:0]) are kept apart
# from those into the capture registers.
foreach {interface pattern} [dict get $constrained $mode] {
  set ports [get_ports $pattern]
  set paths [find_timing_paths -from $ports -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts "FAIL $mode $interface $corner: no $check path from [llength $ports] ports"
    set failed 1
    continue
  }
  set worst [dict create]
  set count [dict create]
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set kind [expr {[string match */SCD $endpoint] ? "scan_in" : "capture"}]
    dict incr count $kind
    if {![dict exists $worst $kind]} {
      dict set worst $kind $path
    }
  }
  foreach kind [lsort [dict keys $worst]] {
    set path [dict get $worst $kind]
    set slack [get_property $path slack]
    lappend rows [format "%-6s %-9s %-8s %-5s %-5s %8.4f %4d  %s -> %s" $mode $interface $kind $corner \
      [dict get {max setup min hold} $check] $slack [dict get $count $kind] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      set failed 1
    }
  }
  report_checks -path_delay $check -from $ports -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded > $out/${mode}_${interface}_$corner.rpt
}

set table [open $out/${mode}_$corner.txt w]
foreach row $rows {
  puts $table $row
}
close $table
puts [join $rows \n]
if {$failed} {
  error "input timing: a path is missing or negative"
}
