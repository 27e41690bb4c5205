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
