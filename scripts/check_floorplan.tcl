source flow/common.tcl
source flow/settings.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/stitch.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok detail} {
  global failures
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# TARGETS
# The specification's figures, kept apart from the flow's settings so that a
# wrong setting shows here.
set target_utilization 0.53
set target_decap_fraction 0.05
set target_decap_reach 100.0
set target_spare_fraction 0.015
set target_spare_reach 150.0
set target_spare_pitch 210.0
set target_top_layer Metal5
set target_grid_layers {Metal1 Metal5 TopMetal1 TopMetal2}
# Die B's die area limit takes the place of the 53% starting utilization.
if {$build eq "build/lilac_gc_b"} {
  set target_utilization 0.65
}
set target_rows {
  north R0 {u_acc_a u_acc_b u_est}
  south MX {u_cap_in u_ref u_hist u_cap_out u_taps}
}

# CELL CLASSES
set macros {}
set pads {}
set logic {}
set decaps {}
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isPad]} {
    lappend pads $inst
  } elseif {[string match spare_* $name]} {
    lappend spares $inst
  } elseif {[string match sg13g2_decap_* [$master getName]]} {
    lappend decaps $inst
  } elseif {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  } elseif {[$master isCore]} {
    lappend logic $inst
  }
}
proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}
set logic_area [area_of $logic]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# UTILIZATION
# The starting figure is taken from the synthesized netlist.
set synthesized [odb::dbDatabase_create]
odb::read_db $synthesized $build/synth.odb
set start_area 0.0
foreach inst [[[$synthesized getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] || [$master isBlock]} {
    set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {$start_area / $core_area}]
result utilization [expr {abs($utilization - $target_utilization) <= 0.005}] \
  [format "starting %.3f against %.2f (%.0f um2 of cells and macros)" $utilization $target_utilization $start_area]
result square_core [expr {abs([$core dx] - [$core dy]) <= [[[lindex [$block getRows] 0] getSite] getHeight]}] \
  [format "%.2f x %.2f um" [um [$core dx]] [um [$core dy]]]
set placed_utilization [expr {([area_of $logic] + [area_of $decaps] + [area_of $spares] + [area_of $macros]) / $core_area}]
puts [format "INFO placed utilization %.3f, logic %.0f um2" $placed_utilization $logic_area]

# KEEP-OUTS
# No standard cell lies outside the core, over a macro or inside its halo.
set intruders {}
foreach inst [concat $logic $decaps $spares] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend intruders "[$inst getName] off the core"
    continue
  }
  foreach macro $macros {
    set keep [$macro getBBox]
    set halo [expr {int($macro_halo * $dbu)}]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      lappend intruders "[$inst getName] by [$macro getName]"
    }
  }
}
result keep_outs [expr {![llength $intruders]}] "[llength $intruders] cells in a keep-out [lrange $intruders 0 2]"

# PIN SIDES AND ORDER
# The pin order table of the interface document, read from the document.
set text [read [open doc/interface.rst]]
regexp {Pin order\n~+\n(.*?)\nPort timing} $text -> table
set order [dict create west {} east {} north {} south {}]
foreach {line} [split $table \n] {
  if {[regexp {^   \* - (\d+)$} $line -> slot]} {
    set column 0
  } elseif {[info exists column] && [regexp {^     - (.*)$} $line -> cell]} {
    set side [lindex {west east north south} $column]
    dict lappend order $side [string map {` ""} $cell]
    incr column
  }
}
set die [$block getDieArea]
foreach side {west east north south} {
  set found {}
  foreach pad $pads {
    set box [$pad getBBox]
    set on [switch $side {
      west {expr {[$box xMin] == [$die xMin] + int(($sealring_allowance + $bondpad_size) * $dbu)}}
      east {expr {[$box xMax] == [$die xMax] - int(($sealring_allowance + $bondpad_size) * $dbu)}}
      south {expr {[$box yMin] == [$die yMin] + int(($sealring_allowance + $bondpad_size) * $dbu)}}
      north {expr {[$box yMax] == [$die yMax] - int(($sealring_allowance + $bondpad_size) * $dbu)}}
    }]
    if {!$on || [string match *Corner* [[$pad getMaster] getName]] || [string match *Filler* [[$pad getMaster] getName]]} continue
    set along [expr {$side in {west east} ? [$box yMin] : [$box xMin]}]
    set supplies {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
    set master [[$pad getMaster] getName]
    if {[dict exists $supplies $master]} {
      set signal [dict get $supplies $master]
    } else {
      set signal {}
      foreach iterm [$pad getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
          foreach bterm [[$iterm getNet] getBTerms] {
            set signal [$bterm getName]
          }
        }
      }
    }
    lappend found [list $along $signal]
  }
  set placed_order [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
  set expected [dict get $order $side]
  result pins_$side [expr {$placed_order eq $expected}] "[llength $placed_order] pads: $placed_order"
  set vdd [llength [lsearch -all $placed_order VDD]]
  set vss [llength [lsearch -all $placed_order VSS]]
  result core_supplies_$side [expr {$vdd >= 1 && $vss >= 1}] "$vdd VDD and $vss VSS pads"
}

# MACROS
# Rows on the north and south core edges in the planned order, pins facing
# the band between the rows.
foreach {side orient names} $target_rows {
  set previous {}
  foreach name $names {
    set matches [lmap macro $macros {expr {[string match "*/$name/*" [$macro getName]] ? $macro : [continue]}}]
    if {[llength $matches] != 1} {
      result macro_$name 0 "[llength $matches] macros match"
      continue
    }
    set macro [lindex $matches 0]
    set box [$macro getBBox]
    set edge [expr {$side eq "north" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    set pins_y 0.0
    set count 0
    foreach iterm [$macro getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set pin [$iterm getBBox]
      set pins_y [expr {$pins_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
      incr count
    }
    set facing [expr {$pins_y / $count < ([$box yMin] + [$box yMax]) / 2.0 ? "south" : "north"}]
    set wanted [expr {$side eq "north" ? "south" : "north"}]
    set gap ""
    set in_order 1
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      set in_order [expr {$gap >= 0 && $gap < 5.0}]
    } else {
      set in_order [expr {[$box xMin] == [$core xMin]}]
    }
    result macro_$name [expr {[$macro getOrient] eq $orient && $edge && $facing eq $wanted && $in_order && [$macro isFixed]}] \
      [format "%s at (%.2f, %.2f), pins facing %s, gap %s" [$macro getOrient] [um [$box xMin]] [um [$box yMin]] $facing $gap]
    set previous $macro
  }
}

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5 in the flow's settings and on the cells,
# and the grid keeps to its planned layers, Metal5 over the macros only. The
# small patches that pdngen adds at each via stack are no straps.
result signal_layers [expr {$max_signal_layer eq $target_top_layer}] "flow top signal layer $max_signal_layer"
# The finish stage joins each bond pad to its pad cell with a strip on every
# metal of the bond pad. Those strips are part of the pad ring.
set bond_pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
    lappend bond_pads [$inst getBBox]
  }
}
set exit_strips 0
set stray {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      set on_bond_pad 0
      foreach box $bond_pads {
        if {[$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin] && [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin]} {
          set on_bond_pad 1
        }
      }
      if {$on_bond_pad} {
        incr exit_strips
        continue
      }
      if {!$supply} {
        lappend stray "[$net getName] special wire on $layer"
      } elseif {$layer ni $target_grid_layers} {
        lappend stray "[$net getName] on $layer"
      } elseif {$layer eq "Metal5" && [$wire getWireShapeType] ne "DRCFILL"} {
        set inside 0
        foreach macro $macros {
          set box [$macro getBBox]
          if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
            set inside 1
          }
        }
        if {!$inside} {
          lappend stray "[$net getName] Metal5 strap off the macros"
        }
      }
    }
  }
  foreach wire_layer [expr {[$net getWire] ne "NULL" && !$supply ? [list [$net getWire]] : {}}] {
    # Signal routing comes later; a routed database is held to the top layer here.
    set wire_decoder [odb::dbWireDecoder]
    $wire_decoder begin $wire_layer
    while {[$wire_decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$wire_decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $target_top_layer] getRoutingLevel]} {
        lappend stray "[$net getName] routed on [$layer getName]"
        break
      }
    }
  }
}
result grid_and_routing_layers [expr {![llength $stray]}] \
  "[llength $stray] shapes off their layers [lrange $stray 0 2], $exit_strips bond pad exit strips"

# DECAP AND SPARES
# Abutting targets are merged into runs and binned at the reach limit, so a
# cell that finds none in its own bin and the eight around it is beyond it.
proc reach {cells targets limit} {
  set bin [expr {int($limit * $::dbu)}]
  set boxes [lsort -integer -index 1 [lsort -integer -index 0 [lmap target $targets {
    set box [$target getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]]
  set runs {}
  foreach box $boxes {
    lassign [lindex $runs end] x0 y0 x1 y1
    lassign $box bx0 by0 bx1 by1
    if {[llength $runs] && $by0 == $y0 && $bx0 == $x1} {
      lset runs end [list $x0 $y0 $bx1 $y1]
    } else {
      lappend runs $box
    }
  }
  set bins [dict create]
  foreach run $runs {
    lassign $run x0 y0 x1 y1
    dict lappend bins [expr {($x0 + $x1) / 2 / $bin}],[expr {($y0 + $y1) / 2 / $bin}] $run
  }
  set worst 0.0
  set where ""
  foreach cell $cells {
    set box [$cell getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest inf
    for {set i -1} {$i <= 1} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        set key [expr {$x / $bin + $i}],[expr {$y / $bin + $j}]
        if {![dict exists $bins $key]} continue
        foreach target [dict get $bins $key] {
          lassign $target x0 y0 x1 y1
          set nearest [expr {min($nearest, hypot(max(0, max($x0 - $x, $x - $x1)), max(0, max($y0 - $y, $y - $y1))))}]
        }
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set where [$cell getName]
    }
  }
  return [list [um $worst] $where]
}
set decap_area [area_of $decaps]
result decap_area [expr {$decap_area >= $target_decap_fraction * $logic_area}] \
  [format "%.0f um2, %.2f%% of the logic area" $decap_area [expr {100 * $decap_area / $logic_area}]]
lassign [reach $logic $decaps $target_decap_reach] worst where
result decap_reach [expr {$worst <= $target_decap_reach}] [format "farthest logic cell %.1f um from decap (%s)" $worst $where]

# Spare cells that an ECO has put to use are listed one a line in the file
# named by CHECK_SPARES_USED (empty for the released chip). They are wired
# into the logic, so they count neither for area nor for reach, and their
# inputs are no longer tied. dont_touch still applies to them.
set used_spares [dict create]
if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
  set file [open $::env(CHECK_SPARES_USED)]
  set unknown {}
  foreach line [split [read $file] \n] {
    set name [string trim $line]
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst ni $spares || [string match *_tie $name]} {
      lappend unknown $name
    } else {
      dict set used_spares $name $inst
    }
  }
  close $file
  result spare_list [expr {![llength $unknown] && [dict size $used_spares]}] \
    "[dict size $used_spares] spare cells in use from $::env(CHECK_SPARES_USED), [llength $unknown] names that are no spare cell [lrange $unknown 0 2]"
}
set all_spare_cells [lmap inst $spares {expr {[string match *_tie [$inst getName]] ? [continue] : $inst}}]
set spare_cells [lmap inst $all_spare_cells {expr {[dict exists $used_spares [$inst getName]] ? [continue] : $inst}}]
set spare_targets [lmap inst $spares {expr {[dict exists $used_spares [$inst getName]] ? [continue] : $inst}}]
set spare_area [area_of $spare_cells]
result spare_area [expr {$spare_area >= $target_spare_fraction * $logic_area}] \
  [format "%.0f um2, %.2f%% of the logic area" $spare_area [expr {100 * $spare_area / $logic_area}]]
lassign [reach $logic $spare_targets $target_spare_reach] worst where
result spare_reach [expr {$worst <= $target_spare_reach && $spare_pitch_um <= $target_spare_pitch}] \
  [format "farthest logic cell %.1f um from a spare group (%s), grid %.0f um" $worst $where $spare_pitch_um]
set loose {}
foreach inst $all_spare_cells {
  set flop [string match sg13g2_*df* [[$inst getMaster] getName]]
  if {!$flop && ![$inst isDoNotTouch]} {
    lappend loose "[$inst getName] not dont_touch"
  }
  if {[dict exists $used_spares [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    set tied 0
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {[[$iterm getMTerm] getName] eq "CLK" && $flop} {
        set tied 1
      }
    }
    if {!$tied} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName] not tied"
    }
  }
}
result spare_inputs [expr {![llength $loose]}] "[llength $spare_cells] spare cells, [llength $loose] faults [lrange $loose 0 2]"

# SCAN
# Flops left plain are exactly the synchronizer stages, the SPI registers
# and the spares.
set plain {}
set scan 0
foreach inst $logic {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[string match sg13g2_*df* $master]} {
    lappend plain $inst
  }
}
# The port behind a clock pin, through buffers, inverters and the pad.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs [lmap pin [[$driver getInst] getITerms] {expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]}}]
    if {[llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}
set unexpected {}
foreach inst $plain {
  set kept 0
  foreach pattern $scan_excluded_cells {
    if {[string match $pattern [$inst getName]]} {
      set kept 1
    }
  }
  if {[clock_port [$inst findITerm CLK]] in $scan_excluded_clocks} {
    set kept 1
  }
  if {!$kept} {
    lappend unexpected [$inst getName]
  }
}
result scan_replacement [expr {$scan > 0 && ![llength $unexpected]}] \
  "$scan scan flops, [llength $plain] plain, [llength $unexpected] plain outside the exclusions [lrange $unexpected 0 2]"
# SCAN CHAINS
# Each chain is traced from its head pin through SCD pins and the buffers
# that repair put on them, to the test_mode mux in front of its tail pin.
set targets_heads {adc_data[0] adc_data[1] adc_data[2] adc_data[3]}
set targets_tails {vid_data[0] vid_data[1] vid_data[2] vid_data[3]}
set target_chain_spread 1

proc pad_pin {port pin} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [[$iterm getInst] findITerm $pin]
    }
  }
  error "$port has no pad"
}

# The input pins that a net reaches through buffers alone.
proc buffered_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# The mux that drives a tail pin, through buffers alone.
proc tail_mux {port} {
  set net [[pad_pin $port c2p] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_mux2* $master]} {
      return $inst
    }
    if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

set scan_flops {}
foreach inst $logic {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set faults {}
set lengths {}
set on_chain [dict create]
foreach head $targets_heads tail $targets_tails {
  set mux [tail_mux $tail]
  if {$mux eq "NULL"} {
    lappend faults "$tail: no mux drives it"
    lappend lengths 0
    continue
  }
  set end [$mux findITerm A1]
  set net [[pad_pin $head p2c] getNet]
  set length 0
  while 1 {
    set loads [buffered_loads $net]
    if {$end in $loads} {
      break
    }
    set next [lmap iterm $loads {expr {[[$iterm getMTerm] getName] eq "SCD" ? [$iterm getInst] : [continue]}}]
    if {[llength $next] != 1} {
      lappend faults "$head: [llength $next] SCD loads after $length flops"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $on_chain [$inst getName]]} {
      lappend faults "$head: [$inst getName] is on a chain twice"
      break
    }
    dict set on_chain [$inst getName] 1
    incr length
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend faults "$head: [$inst getName] drives nothing"
      break
    }
  }
  lappend lengths $length
}
set enabled [dict create]
foreach iterm [buffered_loads [[pad_pin scan_en p2c] getNet]] {
  dict set enabled [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
}
set loose 0
foreach inst $scan_flops {
  if {![dict exists $enabled [$inst getName]/SCE]} {
    incr loose
  }
}
if {$loose} {
  lappend faults "$loose scan flops without scan_en on SCE"
}
set missing [expr {[llength $scan_flops] - [dict size $on_chain]}]
if {$missing} {
  lappend faults "$missing scan flops on no chain"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result scan_chains [expr {![llength $faults] && $spread <= $target_chain_spread}] \
  "lengths $lengths, [llength $scan_flops] scan flops, [llength $faults] faults [lrange $faults 0 2]"

puts [format "%s: %d failed" $database $failures]
if {$failures} {
  exit 1
}
