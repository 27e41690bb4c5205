source flow/common.tcl
source flow/settings.tcl
source flow/settings_route.tcl

# CLOCK_STAGE names the database under the build folder, without .odb: a
# stage, or ../eco1/final/lilac_gc for the ECO chip, whose SPEF the
# extraction then writes beside it. CLOCK_NAME, default the stage, names the
# report.
set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
set name [expr {[info exists ::env(CLOCK_NAME)] ? $::env(CLOCK_NAME) : $stage}]
set reports $build/reports
file mkdir $reports

# One corner a session, so that every arrival below is that corner's.
load_libraries [list $corner]
read_db $build/$stage.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# A routed database is extracted, a placed one estimated. The extraction runs
# in a session of its own (the flow's, with sign-off's corner factors) and
# its SPEF is read back: timed in the session that extracted it, run 10's
# tree read 0.56 ns early at an adapter gate (0.924 against 1.485 ns with
# sign-off's own SPEF), with no wire delay on any clock net.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set ::env(FLOW_PREVIOUS) $stage
  exec openroad -exit -no_init -no_splash -threads $threads flow/extract.tcl >@ stdout 2>@ stderr
  read_spef $build/${stage}_$corner.spef
} else {
  estimate_parasitics -placement
}

# Late arrival of the first clock edge at a pin, in ns. A register on the
# falling edge sees its inverted clock rise half a period late, so the earlier
# of the two edges gives the latency of every pin.
proc arrival {pin} {
  set times {}
  foreach edge {rise fall} {
    set time [get_property $pin arrival_max_$edge]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [tcl::mathfunc::min {*}$times]
}

proc spread {pins} {
  set times [lmap pin $pins {arrival $pin}]
  set count [llength $times]
  if {!$count} {
    error "no clock pins to measure"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  return [list $count [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

set report [open $reports/${name}_clock_$corner.rpt w]
proc line {text} {
  puts $::report $text
  puts "CLOCK $text"
}
line "$stage at $corner, [expr {$routed ? "extracted" : "estimated"}] parasitics, late arrival of the first edge in ns"
line [format "%-28s %6s %7s %7s %7s %7s" group sinks min mean max spread]

proc row {name pins} {
  lassign [spread $pins] count low mean high
  line [format "%-28s %6d %7.3f %7.3f %7.3f %7.3f" $name $count $low $mean $high [expr {$high - $low}]]
  return $mean
}

# REGISTERS
# Clock gates are no sinks, the registers behind them are.
foreach clock {clk_core spi_sck} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  set mean($clock) [row "$clock registers" $pins]
  if {$clock eq "clk_core"} {
    lassign [spread $pins] count low core_mean high
    set core_spread [expr {$high - $low}]
  }
}

# SPREAD BY CAUSE
# Each register's clock path is walked back to the pad through the tree's
# buffers, and the registers are grouped by whether a clock gate lies on the
# path, by the number of buffers and by the distance from the clock pad.
set pad_box [[$block findInst u_pad_clk_core] getBBox]
set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
set micron [$block getDbUnitsPerMicron]
set by_kind [dict create]
set by_depth [dict create]
set by_distance [dict create]
foreach pin [all_registers -clock clk_core -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  set buffers 0
  set gated 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} break
    if {[string match *gcp* $master]} {
      set gated 1
      set input [$driver findITerm CLK]
    } else {
      incr buffers
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  set box [$inst getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pad_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pad_y)) / $micron}]
  dict lappend by_kind [expr {$gated ? "behind a clock gate" : "ungated"}] $pin
  dict lappend by_depth [format "%2d buffers%s" $buffers [expr {$gated ? ", gated" : ""}]] $pin
  dict lappend by_distance [format "%4d to %4d um from the pad" [expr {int($distance / 500) * 500}] [expr {int($distance / 500) * 500 + 500}]] $pin
}
line ""
line "clk_core registers by cause"
foreach table [list $by_kind $by_depth $by_distance] {
  foreach key [lsort [dict keys $table]] {
    row "  $key" [dict get $table $key]
  }
}

# SRAM CLOCK PINS
# Each macro's two clock pins against the mean of its own read register and
# of the registers that launch its address.
set macro_pins {}
line ""
line [format "%-28s %7s %7s %7s %7s %7s" macro A_CLK BIST_CLK read launch "clk-read"]
foreach inst [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
  set clock_pin [get_pins $inst/A_CLK]
  set bist_pin [get_pins $inst/A_BIST_CLK]
  lappend macro_pins $clock_pin $bist_pin
  set wrapper [file dirname $inst]
  set read_pins [get_pins -quiet $wrapper/rdata*/CLK]
  set launch_pins {}
  foreach cell [get_fanin -to [get_pins $inst/A_ADDR[0]] -startpoints_only -only_cells -flat] {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $pin]} {
      lappend launch_pins $pin
    }
  }
  lassign [spread $read_pins] count low read_mean
  lassign [spread $launch_pins] count low launch_mean
  set clock_arrival [arrival $clock_pin]
  line [format "%-28s %7.3f %7.3f %7.3f %7.3f %7.3f" [file tail $wrapper] $clock_arrival [arrival $bist_pin] \
    $read_mean $launch_mean [expr {$clock_arrival - $read_mean}]]
}
line ""
row "clk_core SRAM clock pins" $macro_pins

# PORT REGISTERS
# The sample clock flops at their pads and the registers that take or drive
# the port data.
set port_pins {}
foreach port {adc_clk vid_clk} {
  foreach cell [get_fanin -to [get_ports $port] -startpoints_only -only_cells -flat] {
    lappend port_pins [get_pins [get_full_name $cell]/CLK]
  }
}
set sample_mean [row "sample clock flops" $port_pins]
set data_pins {}
foreach cell [get_fanout -from [get_ports {adc_data[*]}] -endpoints_only -only_cells -flat] {
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {[llength $pin]} {
    lappend data_pins $pin
  }
}
foreach cell [get_fanin -to [get_ports {vid_data[*] vid_line}] -startpoints_only -only_cells -flat] {
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {[llength $pin]} {
    lappend data_pins $pin
  }
}
row "port data registers" $data_pins

# FANOUT
# The kit's limit of 8 loads binds the clock nets too.
set largest 0
set where ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > $largest} {
    set largest $loads
    set where [$net getName]
  }
}
line ""
line "largest clock net fanout $largest ($where)"

# TARGETS
# The implementation plan's targets hold on the routed chip: the register
# spread at slow, and the SRAM clock pins' lead on the register mean at slow
# and fast. Estimated arrivals before routing are only reported.
set clock_spread_limit 0.25
set clock_sram_offset_fast 0.35
set misses {}
set leads [lmap pin $macro_pins {expr {$core_mean - [arrival $pin]}}]
set lead_low [tcl::mathfunc::min {*}$leads]
set lead_high [tcl::mathfunc::max {*}$leads]
line ""
line [format "SRAM clock pins lead the register mean by %.3f to %.3f ns" $lead_low $lead_high]
if {$routed && $corner eq "slow"} {
  if {$core_spread > $clock_spread_limit} {
    lappend misses [format "register spread %.3f ns over %.3f" $core_spread $clock_spread_limit]
  }
  if {$lead_low < $clock_sram_offset - $clock_sram_tolerance || $lead_high > $clock_sram_offset + $clock_sram_tolerance} {
    lappend misses [format "SRAM lead %.3f to %.3f ns outside %.2f +- %.2f" $lead_low $lead_high $clock_sram_offset $clock_sram_tolerance]
  }
}
if {$routed && $corner eq "fast" && $lead_low < $clock_sram_offset_fast} {
  lappend misses [format "SRAM lead %.3f ns at fast under %.2f" $lead_low $clock_sram_offset_fast]
}
if {!$routed} {
  line "targets not judged on estimated parasitics"
} elseif {[llength $misses]} {
  foreach miss $misses {
    line "TARGET MISSED: $miss"
  }
} else {
  line "targets met"
}
close $report
if {[llength $misses]} {
  error "clock targets missed at $corner"
}
