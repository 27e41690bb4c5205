source flow/common.tcl
source flow/settings.tcl
source flow/settings_route.tcl
open_stage {slow fast}
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set reports $build/reports
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_route_layer-$max_signal_layer
foreach layer [array names route_adjustment] {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}

# EXTRACTED TIMING
# The antenna stage's diodes and reroutes come after the last timing repair,
# so they can leave setup, slew and capacitance misses behind. The wires are
# extracted in a session of their own, and shift mode is timed in another.
exec openroad -exit -no_init -no_splash -threads $threads flow/extract.tcl >@ stdout 2>@ stderr
exec openroad -exit -no_init -no_splash -threads $threads flow/closure_shift.tcl >@ stdout 2>@ stderr
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build/$::env(FLOW_PREVIOUS)_$corner.spef
}
report_worst_slack -max
report_worst_slack -min

proc closure_snapshot {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}
set before [closure_snapshot]
global_route -start_incremental

# SHIFT HOLD
# Each shift endpoint under the hold margin gets a delay cell of its own in
# front of it. Shift has 30 ns of setup to spare and no functional path
# passes the cell.
set closure_hold_cell sg13g2_dlygate4sd3_1
set count 0
set shift_list [open $build/$::env(FLOW_STAGE)_shift_hold.txt]
foreach line [split [string trim [read $shift_list]] "\n"] {
  if {$line eq ""} continue
  lassign $line name slack
  set pin [get_pins $name]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  insert_buffer -buffer_cell $closure_hold_cell -load_pins $pin -buffer_name closure_hold_$count \
    -net_name closure_hold_net_$count -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  puts "CLOSURE shift hold $name slack $slack"
  incr count
}
close $shift_list
puts "CLOSURE $count delay cells for shift hold"

# ELECTRICAL
# Slew and capacitance are judged at slow on the extracted wires, where the
# antenna stage's diodes and reroutes can leave a pin over its limit after
# the last repair. The driver of each pin over its limit is resized up one
# step within its cell family; no buffer is added, so that every net keeps
# extracted parasitics and the timing read here stays the routed one. Pad
# pins face the board and are left out.
# The wires are judged with CLOSURE_WIRE_MARGIN more capacitance than
# sign-off's slow corner: run 20 resized its five pins on sign-off's own
# factor, and sign-off then found an SRAM input 0.9% over its slew limit
# that the reroute had pushed from 0.578 to 0.601 ns. Each round extracts the
# current database in a session of its own, resizes, and routes the changed
# nets again; the rounds end when a fresh extraction finds no pin over.
proc closure_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}
proc closure_larger_cell {master} {
  global dont_use_cells
  if {![regexp {^(sg13g2_\w+_)(\d+)$} $master -> family size]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells $family*] {
    set name [get_name $cell]
    if {![regexp "^${family}(\\d+)\$" $name -> other] || $other <= $size} continue
    set banned 0
    foreach pattern $dont_use_cells {
      if {[string match $pattern $name]} { set banned 1 }
    }
    if {$banned} continue
    if {$best eq "" || $other < $best_size} {
      set best $name
      set best_size $other
    }
  }
  return $best
}
# The report names a pin as instance/terminal, with the instance's name as
# the database holds it.
proc closure_pin_net {name} {
  set block [ord::get_db_block]
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name term_name]} {
    error "closure: cannot read the pin name $name"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "closure: no instance $inst_name"
  }
  return [[$inst findITerm $term_name] getNet]
}
proc closure_driver {name} {
  foreach iterm [[closure_pin_net $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set closure_wire_margin 1.10
set closure_moved [dict create]
set closure_rounds 4
set resized 0
set db [ord::get_db]
set arguments [list -output_drc $reports/closure_drc.rpt -verbose 1]
proc closure_route {before} {
  global arguments
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # By name, so that the new wires get the same database ids in every build.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend changed [$net getName]
      }
    }
  }
  set changed [lsort -unique $changed]
  foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "CLOSURE [llength $changed] nets routed again"
  global_route -end_incremental
  detailed_route {*}$arguments
}
# A diode adds load to its net, so a pass that adds any is followed by
# another pass of electrical rounds on a fresh extraction.
for {set pass 1} {1} {incr pass} {
  for {set round 1} {1} {incr round} {
    write_db $build/closure_work.odb
    set ::env(CLOSURE_DB) $build/closure_work.odb
    set ::env(CLOSURE_SPEF) $build/closure_work_slow.spef
    set ::env(CLOSURE_FACTOR) [expr {1.12 * $closure_wire_margin}]
    exec openroad -exit -no_init -no_splash -threads $threads flow/closure_extract.tcl >@ stdout 2>@ stderr
    read_spef -corner slow $build/closure_work_slow.spef
    set drivers {}
    set macro_nets [dict create]
    foreach name [closure_violators] {
      set inst [closure_driver $name]
      if {$inst eq "" || [string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
      if {[[$inst getMaster] isBlock]} {
        set net [closure_pin_net $name]
        dict set macro_nets [$net getName] $net
      }
      lappend drivers $inst
    }

    # An SRAM output has no larger cell. Where its net over a limit ends on
    # one buffer, that buffer is moved to the output pin, so that the long
    # wire hangs on the buffer instead (run 23: u_cap_in's A_DOUT[8] read
    # 68.4 fF against 64 fF, with its buffer 250 um from the pin).
    set moved 0
    dict for {net_name net} $macro_nets {
      set output ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set output $iterm
        } elseif {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set load [lindex $loads 0]
      if {$output eq "" || [llength $loads] != 1 || ![string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
        puts "CLOSURE round $round: $net_name has [llength $loads] loads, left"
        continue
      }
      set buffer [$load getInst]
      if {[dict exists $::closure_moved [$buffer getName]]} continue
      dict set ::closure_moved [$buffer getName] 1
      set pin [$output getBBox]
      $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
      puts "CLOSURE round $round: [$buffer getName] moved to the pin of $net_name"
      incr moved
    }
    # A driver with no larger cell in its family (an SRAM's output, whose
    # platform Liberty gives A_DOUT a capacitance limit of 6.4e-14 pF, or a
    # cell at its largest size) is listed and left to sign-off.
    set resizable {}
    foreach inst [lsort -unique $drivers] {
      if {[closure_larger_cell [[$inst getMaster] getName]] eq ""} {
        puts "CLOSURE round $round: no larger cell than [[$inst getMaster] getName] for [$inst getName], left"
      } else {
        lappend resizable $inst
      }
    }
    set drivers $resizable
    puts "CLOSURE round $round: [llength $drivers] drivers of pins over a limit with [expr {round(($closure_wire_margin - 1) * 100)}]% more wire capacitance, $moved buffers moved"
    if {$drivers eq {} && !$moved && ($round > 1 || $pass > 1)} break
    if {$round > $closure_rounds} {
      error "closure: pins still over a limit after $closure_rounds rounds"
    }
    foreach inst $drivers {
      set master [[$inst getMaster] getName]
      set larger [closure_larger_cell $master]
      $inst swapMaster [$db findMaster $larger]
      puts "CLOSURE round $round: [$inst getName] $master -> $larger"
      incr resized
    }
    if {$round > 1 || $pass > 1} {
      global_route -start_incremental
    }
    closure_route $before
    set before [closure_snapshot]
  }
  puts "CLOSURE pass $pass: $resized cells resized in [expr {$round - 1}] rounds"

  # ANTENNAS
  # The rounds of the antenna stage again, for the rerouted nets and any gate
  # that it left over its ratio. One diode a round left an SRAM input of die B
  # over the ratio after both rounds, so each round may add two.
  set diodes [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $antenna_cell]]
  for {set round 0} {$round < $route_repeats && [check_antennas]} {incr round} {
    repair_antennas $antenna_cell -iterations 2 -ratio_margin $antenna_margin
    detailed_route {*}$arguments
  }
  set added [expr {[llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $antenna_cell]] - $diodes}]
  puts "CLOSURE pass $pass: $added antenna diodes added"
  check_antennas -report_file $reports/closure_antennas.rpt
  puts "ROUTE [detailed_route_num_drvs] violations, [expr {[check_antennas] ? "antenna violations left" : "no antenna violation"}]"
  if {$added == 0} break
  if {$pass == 3} {
    error "closure: antenna diodes still added in pass $pass"
  }
  set before [closure_snapshot]
}
file delete $build/closure_work.odb $build/closure_work_slow.spef
global_connect
save_stage
