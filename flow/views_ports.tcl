source flow/views_common.tcl
set corner $::env(VIEW_CORNER)
set subject $::env(VIEW_SUBJECT)                 ;# full or model
set liberty [expr {[info exists ::env(VIEW_LIBERTY)] ? $::env(VIEW_LIBERTY) : "$views/${design}_$corner.lib"}]
set table $::env(VIEW_TABLE)

# DESIGN
# The model is read with the abstract LEF and placed in a top level of its
# own, the full chip with its extracted parasitics.
if {$subject eq "model"} {
  read_lef [lindex $lefs 0]
  read_lef $views/$design.lef
  read_liberty $liberty
  set directions [dict create]
  set bits [dict create]
  foreach mterm [[[ord::get_db] findMaster $design] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    regexp {^(\w+)\[(\d+)\]$} $name -> name bit
    dict set directions $name [string tolower [$mterm getIoType]]
    if {[info exists bit]} {
      dict lappend bits $name $bit
      unset bit
    }
  }
  set declarations {}
  set connections {}
  dict for {name direction} $directions {
    set range ""
    if {[dict exists $bits $name]} {
      set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set wrapper $views/check/${design}_top.v
  file mkdir [file dirname $wrapper]
  set file [open $wrapper w]
  puts $file "module ${design}_top ([join [dict keys $directions] {, }]);"
  puts $file [join $declarations \n]
  puts $file "  $design u_chip (\n[join $connections ,\n]\n  );"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${design}_top
} else {
  open_final [list $corner]
  read_spef $views/${design}_$corner.spef
}

# SETTING
# Functional mode with the board's edges and loads, and no derates,
# uncertainty or exceptions, because the model holds none of them.
create_clock -name clk_core -period 9.259 [get_ports clk_core]
create_clock -name spi_sck -period 100.0 [get_ports spi_sck]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_input_transition 2.0 [all_inputs]
set_load 10.0 [all_outputs]
set_load 8.0 [get_ports spi_miso]
set inputs [lmap port [get_ports -filter "direction == input"] {
  expr {[get_full_name $port] in {clk_core spi_sck test_mode scan_en} ? [continue] : $port}
}]

# PORT TIMING
# Port delays count from each clock in turn. Inputs give setup and hold as
# the model defines them (data minus clock latency, plus the check), outputs
# their delay from the launching edge. Paths between the clocks are left out.
# The ends of one search are freed by the next, so each is read at once.
proc record {ends clock side} {
  global found
  foreach path_end $ends {
    if {[$path_end is_unconstrained]} continue
    if {[get_name [get_property $path_end endpoint_clock]] ne $clock} continue
    set start [get_full_name [get_property $path_end startpoint]]
    set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
    if {[$path_end is_output_delay]} {
      set end [get_full_name [get_property $path_end endpoint]]
      if {[llength [get_ports -quiet $start]]} {
        set launch 0.0
        set mark ^
      } else {
        regexp { ([\^v]) clk_src} [[$path_end path] tag] -> mark
        set launch [sta::time_sta_ui [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]]
        set start register
      }
      set key "$side $start $end $clock $mark"
      set value [expr {$arrival - $launch}]
    } else {
      set edge [[$path_end target_clk_edge] transition]
      set key "[expr {$side eq "max" ? "setup" : "hold"}] $start register $clock $edge"
      set latency [sta::time_sta_ui [$path_end target_clk_delay]]
      set margin [sta::time_sta_ui [$path_end margin]]
      set value [expr {$side eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
    }
    if {![dict exists $found $key] || $value > [dict get $found $key]} {
      dict set found $key $value
    }
  }
}

set_clock_groups -asynchronous -group clk_core -group spi_sck
set found [dict create]
foreach clock {clk_core spi_sck} {
  set_output_delay 0.0 -clock $clock [all_outputs]
  foreach side {max min} {
    record [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 100000 -endpoint_path_count 1] $clock $side
  }
  set_input_delay 0.0 -clock $clock $inputs
  foreach port $inputs {
    foreach side {max min} {
      record [find_timing_paths -from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 4] $clock $side
    }
  }
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock [all_outputs]
}

set file [open $table w]
puts $file "check\tfrom\tto\tclock\tedge\tns"
foreach key [lsort [dict keys $found]] {
  puts $file "[join $key \t]\t[format %.4f [dict get $found $key]]"
}
close $file
puts "PORTS $subject $corner: [dict size $found] port timings in $table"
