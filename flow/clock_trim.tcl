source flow/common.tcl
source flow/settings.tcl
source flow/settings_route.tcl
source flow/clock_branches.tcl

# CLOCK TRIM (implementation plan, Clock tree)
# The clock tree stage sets each branch's delay chain on placement
# estimates; routed and extracted, the branches part by up to 0.4 ns. This
# stage, run twice, measures every branch on the extracted slow corner and
# sets its chain again: cells come off a branch that is late and go on one
# that is early. Inside the large subtrees, a leaf buffer whose registers come
# a level early gets a chain of its own. The SRAM clock pins' chains are set
# to lead the new register mean by the plan's offset. The second round
# corrects what the first one's new wires changed. New cells are placed at
# the pin they drive; every other cell keeps its place, and only the nets
# whose pins changed are routed again.
set round [string index $::env(FLOW_STAGE) end]
exec openroad -exit -no_init -no_splash -threads $threads flow/extract.tcl >@ stdout 2>@ stderr
load_libraries {slow}
read_db $build/$::env(FLOW_PREVIOUS).odb
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set reports $build/reports
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_route_layer-$max_signal_layer
foreach layer [array names route_adjustment] {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
read_spef $build/$::env(FLOW_PREVIOUS)_slow.spef

# MEASURE
# A cell's step is the delay of a chain cell that drives another chain cell
# (the last cell of a chain carries its load's delay, whichever cell it is):
# the median of such cells of each kind.
proc chain_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {1} {
    set cell ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set cell [$candidate getInst]
      }
    }
    if {$cell eq "" || ![string match clkdly_* [$cell getName]]} {
      return $cells
    }
    lappend cells $cell
    set net [[$cell findITerm A] getNet]
  }
}
proc cell_delay {cell} {
  set name [$cell getName]
  return [expr {[clock_arrival [get_pins $name/X]] - [clock_arrival [get_pins $name/A]]}]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

set branches [register_branches]
set sram_pins [sram_clock_pins]
set kind_delays [dict create]
foreach inst [$block getInsts] {
  if {![string match clkdly_* [$inst getName]]} continue
  set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $loads] == 1 && [string match clkdly_* [[lindex $loads 0] getName]]} {
    dict lappend kind_delays [[$inst getMaster] getName] [cell_delay $inst]
  }
}
set steps [dict create]
foreach kind [list $clock_delay_cell $clock_sram_delay_cell] {
  if {![dict exists $kind_delays $kind]} {
    error "no $kind delay cell inside a chain to measure"
  }
  dict set steps $kind [median [dict get $kind_delays $kind]]
  puts [format "TRIM %s: %d cells inside chains, median delay %.4f ns" $kind [llength [dict get $kind_delays $kind]] [dict get $steps $kind]]
}
set register_step [dict get $steps $clock_delay_cell]
set times [lmap pin [concat {*}[dict values $branches]] {clock_arrival $pin}]
set low [tcl::mathfunc::min {*}$times]
set high [tcl::mathfunc::max {*}$times]
set leads [lmap pin $sram_pins {expr {[mean $times] - [clock_arrival $pin]}}]
puts [format "TRIM measured: registers %.3f to %.3f ns (spread %.3f), SRAM pins lead their mean by %.3f to %.3f ns" \
  $low $high [expr {$high - $low}] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]

# EARLY REGISTERS
# Inside a branch, registers that arrive more than 0.6 of a step before the
# branch's mean get the whole number of cells nearest to the difference: at
# their leaf buffer's input where that buffer drives only such registers,
# else each at its own clock pin (the tree's upper buffers drive a few
# registers beside their subtrees). Their registers count with that shift
# below.
set leaf_counts [dict create]
set shift [dict create]
dict for {input pins} $branches {
  set branch_mean [mean_arrival $pins]
  set early [dict create]
  foreach pin $pins {
    if {[clock_arrival $pin] < $branch_mean - 0.6 * $register_step} {
      set iterm [sta::sta_to_db_pin $pin]
      set driver ""
      foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      dict lappend early $driver $pin
    }
  }
  dict for {driver early_pins} $early {
    set loads [lmap iterm [[[$driver findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set leaf_mean [mean_arrival $early_pins]
    set count [expr {int(floor(($branch_mean - $leaf_mean) / $register_step + 0.5))}]
    if {[llength $loads] == [llength $early_pins] && [string match sg13g2_buf_* [[$driver getMaster] getName]] \
        && ![string match clkdly_* [$driver getName]] && [$driver findITerm A] ne $input} {
      dict set leaf_counts [$driver findITerm A] $count
      set where "leaf buffer"
    } else {
      foreach pin $early_pins {
        dict set leaf_counts [sta::sta_to_db_pin $pin] $count
      }
      set where "clock pins"
    }
    foreach pin $early_pins {
      dict set shift $pin [expr {$count * $register_step}]
    }
    puts [format "TRIM early %-56s %3d registers at %.3f, branch mean %.3f, %+d at the %s" [$driver getName] [llength $early_pins] $leaf_mean $branch_mean $count $where]
  }
}

proc branch_figures {iterm pins step} {
  global shift
  set times [lmap pin $pins {expr {[clock_arrival $pin] + ([dict exists $shift $pin] ? [dict get $shift $pin] : 0.0)}}]
  return [list [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times] [llength $times] [llength [chain_cells $iterm]] $step]
}
set figures [dict create]
dict for {iterm pins} $branches {
  dict set figures $iterm [branch_figures $iterm $pins $register_step]
}

# REGISTER TARGET
# The register target is the one that gives the least spread once every
# branch has the whole number of cells nearest to it; a branch loses at most
# the cells it has. Among targets of equal spread (within 1 ps), the one
# with the fewest changes wins.
proc plan_counts {figures target} {
  set counts [dict create]
  dict for {iterm figure} $figures {
    lassign $figure low mean high count cells step
    dict set counts $iterm [expr {max(-$cells, int(floor(($target - $mean) / $step + 0.5)))}]
  }
  return $counts
}
proc planned_spread {figures counts} {
  set lows {}
  set highs {}
  dict for {iterm figure} $figures {
    lassign $figure low mean high count cells step
    set shift [expr {[dict get $counts $iterm] * $step}]
    lappend lows [expr {$low + $shift}]
    lappend highs [expr {$high + $shift}]
  }
  return [list [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs]]
}
set means [lmap figure [dict values $figures] {lindex $figure 1}]
set best ""
for {set target [expr {[tcl::mathfunc::min {*}$means] - 0.3}]} {$target <= [tcl::mathfunc::max {*}$means] + 0.3} {set target [expr {$target + 0.002}]} {
  set counts [plan_counts $figures $target]
  lassign [planned_spread $figures $counts] low high
  set spread [expr {$high - $low}]
  set changes [tcl::mathop::+ {*}[lmap count [dict values $counts] {expr {abs($count)}}]]
  if {$best eq "" || $spread < [lindex $best 1] - 0.001 || ($spread < [lindex $best 1] + 0.001 && $changes < [lindex $best 2])} {
    set best [list $target $spread $changes $counts $low $high]
  }
}
lassign $best target spread changes counts low high
lassign [planned_spread $figures [dict map {iterm count} $counts {expr 0}]] before_low before_high
puts [format "TRIM with the leaf chains: registers %.3f to %.3f ns (spread %.3f); target %.3f gives %.3f to %.3f (spread %.3f) with %d cells changed" \
  $before_low $before_high [expr {$before_high - $before_low}] $target $low $high $spread $changes]

# SRAM TARGET
# Each SRAM clock pin leads the new register mean by the plan's offset.
set total 0.0
set registers 0
dict for {iterm figure} $figures {
  lassign $figure low mean high count cells step
  set total [expr {$total + ($mean + [dict get $counts $iterm] * $step) * $count}]
  incr registers $count
}
set register_mean [expr {$total / $registers}]
set sram_goal [expr {$register_mean - $clock_sram_offset}]
foreach pin $sram_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set figure [branch_figures $iterm [list $pin] [dict get $steps $clock_sram_delay_cell]]
  dict set figures $iterm $figure
  lassign $figure low mean high count cells step
  dict set counts $iterm [expr {max(-$cells, int(floor(($sram_goal - $mean) / $step + 0.5)))}]
}
set leads [lmap pin $sram_pins {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [dict get $figures $iterm] low mean high count cells step
  expr {$register_mean - $mean - [dict get $counts $iterm] * $step}
}]
puts [format "TRIM register mean %.3f ns; SRAM pins planned to lead it by %.3f to %.3f ns" \
  $register_mean [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]

# EDIT
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
set edited {}
set added 0
set removed 0
set number 0
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach {kind plan} [list branch $counts leaf $leaf_counts] {
  dict for {iterm count} $plan {
    if {$count == 0} continue
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$kind eq "branch"} {
      lassign [dict get $figures $iterm] low mean high sinks cells step
      puts [format "TRIM %-72s %5d sinks, %.3f to %.3f ns, chain %d %+d" $name $sinks $low $high $cells $count]
    }
    if {$count > 0} {
      set cell [expr {[[[$iterm getInst] getMaster] isBlock] ? $clock_sram_delay_cell : $clock_delay_cell}]
      insert_delay $iterm $count "trim${round}_[incr number]" $cell [pin_location $iterm]
      incr added $count
    } else {
      set done [remove_delay $iterm [expr {-$count}]]
      if {$done != -$count} {
        error "$name: only $done of [expr {-$count}] chain cells could be taken out"
      }
      incr removed $done
    }
    lappend edited $iterm
  }
}
puts "TRIM $added delay cells added, $removed taken out, on [llength $edited] branches"

# Only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
# The nets of the new cells and of each edited branch input lose their
# wires and are routed again; all others keep theirs.
set changed [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
foreach iterm $edited {
  set net [$iterm getNet]
  dict set changed [$net getName] $net
}
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "TRIM [dict size $changed] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/clock_trim_drc.rpt -verbose 1
puts "ROUTE [detailed_route_num_drvs] violations after the trim"
global_connect
save_stage
