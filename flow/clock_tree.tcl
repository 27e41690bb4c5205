source flow/common.tcl
source flow/settings.tcl
source flow/settings_route.tcl
open_stage {slow fast}
source $platform/setRC.tcl
read_sdc $sdc(func)
set_dont_use $dont_use_cells

# TREES
# One tree for clk_core, registers, clock gates and every SRAM clock pin, and
# a small one for spi_sck.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets

# CLOCK FANOUT
# Where a small subtree's upper levels collapse, the tree builder leaves a
# net above the kit's limit of eight loads. Such a net gets one more level:
# its loads, taken in order along x, are shared among new root-type
# buffers, each placed at the middle of its loads.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  set count [llength $loads]
  if {$count <= $clock_cluster_size} continue
  set master [[ord::get_db] findMaster $clock_root_buffer]
  set groups [expr {($count + $clock_cluster_size - 1) / $clock_cluster_size}]
  set size [expr {($count + $groups - 1) / $groups}]
  set loads [lsort -integer -index 0 $loads]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name "clkfan_${group}_[$net getName]"
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set x 0
    set y 0
    foreach member $members {
      lassign $member load_x load_y iterm
      $iterm disconnect
      $iterm connect $branch
      incr x $load_x
      incr y $load_y
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
  puts "CLOCK [$net getName]: $count loads shared among $groups buffers"
}
global_connect

# BRANCH BALANCE
# The tree builder hangs the clock gates and the SRAM clock pins on one
# shallow trunk, and gives each gate's registers, and the ungated registers,
# a subtree of their own. Registers then arrive 0.5 to 1.0 ns after the trunk,
# depending on the depth of their subtree. A chain of delay cells at each
# branch input brings its registers' mean arrival to one target. The target
# is the latest branch, or the SRAM clock pins plus the offset if that is
# later, and in that case the SRAM pins get a chain too.
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]

# CLOCK BUFFER SIZES
if {[info exists clock_size_slew]} {
  source flow/clock_size.tcl
  estimate_parasitics -placement
  size_clock_buffers $clock_size_masters $clock_size_slew $clock_size_height
}

source flow/clock_branches.tcl

set branches [register_branches]
set sram_pins [sram_clock_pins]

# The target is fixed in the first round: the latest branch, or the SRAM
# pins' mean plus the offset if that is later. Each SRAM clock pin is a
# branch of its own whose goal is the target less the offset. A branch first
# gets 70% of the cells that the estimate asks for, since a chain cannot be
# shortened, and each later round fills what is still missing to the nearest
# whole cell, by the delay that a cell gave on that branch, taking cells out
# again where a round went past the goal.
set steps [dict create]
set added 0
for {set round 0} {$round < 5} {incr round} {
  estimate_parasitics -placement
  set means [dict map {input pins} $branches {mean_arrival $pins}]
  set sram [mean_arrival $sram_pins]
  if {$round == 0} {
    set target [expr {max([tcl::mathfunc::max {*}[dict values $means]], $sram + $clock_sram_offset)}]
    set goals [dict map {input mean} $means {set target}]
    foreach pin $sram_pins {
      set iterm [sta::sta_to_db_pin $pin]
      dict set branches $iterm [list $pin]
      dict set goals $iterm [expr {$target - $clock_sram_offset}]
    }
    set means [dict map {input pins} $branches {mean_arrival $pins}]
  }
  set registers [lmap pin [concat {*}[dict values $branches]] {expr {$pin in $sram_pins ? [continue] : [clock_arrival $pin]}}]
  set leads [lmap pin $sram_pins {expr {$target - [clock_arrival $pin]}}]
  puts [format "BALANCE round %d: registers %.3f to %.3f, SRAM pins lead the target by %.3f to %.3f, target %.3f ns" \
    $round [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $target]

  set changed [dict create]
  dict for {input mean} $means {
    set goal [dict get $goals $input]
    set step [expr {[dict exists $steps $input] ? [dict get $steps $input] : $clock_delay_estimate}]
    set count [expr {int(floor(($goal - $mean) / $step + 0.5))}]
    if {![dict exists $steps $input]} {
      set count [expr {int(floor(0.7 * ($goal - $mean) / $step))}]
    }
    if {$count > 0} {
      set cell [expr {[[[$input getInst] getMaster] isBlock] ? $clock_sram_delay_cell : $clock_delay_cell}]
      insert_delay $input $count "${round}_[incr added]" $cell
      dict set changed $input [list $mean $count]
    } elseif {$count < 0 && [dict exists $steps $input]} {
      set removed [remove_delay $input [expr {-$count}]]
      if {$removed > 0} {
        dict set changed $input [list $mean [expr {-$removed}]]
      }
    }
  }
  if {![dict size $changed]} break

  # Delay of one cell on each branch that moved, once the new cells are legal
  detailed_placement
  estimate_parasitics -placement
  dict for {input change} $changed {
    lassign $change mean count
    set step [expr {([mean_arrival [dict get $branches $input]] - $mean) / $count}]
    if {$step > 0.02} {
      dict set steps $input $step
    }
  }
}
puts "BALANCE [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkdly_*]] delay cells"
global_connect

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which is
# measured again once the tree exists.
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# scan_en is left free so that the shift paths from Q to SCD are timed and
# get their hold repair here as well.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $setup_slack_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_slack_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]

report_worst_slack -max
report_worst_slack -min
report_tns
global_connect
save_stage
