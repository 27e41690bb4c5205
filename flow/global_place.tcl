source flow/common.tcl
source flow/settings.tcl
open_stage {slow fast}
source $platform/setRC.tcl
read_sdc $sdc(func)
require_constrained func

# ROUTING MODEL
set_routing_layers -signal $min_route_layer-$max_signal_layer
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.2
set_global_routing_layer_adjustment Metal5 0.2

# SAMPLE CLOCK FLOPS
# The flop behind each forwarded clock sits at the core edge next to its pad,
# so that its pin latency is the tree's plus one short wire.
set block [ord::get_db_block]
foreach port {adc_clk vid_clk} {
  set pad {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad [$iterm getInst]
    }
  }
  set flop {}
  foreach iterm [[[$pad findITerm c2p] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      set flop [$iterm getInst]
    }
  }
  if {$flop eq ""} {
    error "$port: no flop drives its pad"
  }
  set pin [[$pad findITerm c2p] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$flop getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$flop getMaster] getHeight])}]
  set row_height_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height_dbu * $row_height_dbu}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width_dbu * $site_width_dbu}]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      $flop setOrient [$row getOrient]
    }
  }
  $flop setLocation $x $y
  $flop setPlacementStatus FIRM
  puts [format "PLACE %s at (%.2f, %.2f) beside %s" [$flop getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$pad getName]]
}

# FANOUT TREES
# Where the level's settings ask for them, nets over the fanout limit get
# buffer trees sized from their loads before placement, so that the placer
# puts each buffer among its loads. Fanout repair on placed wires alone
# strings chains of sg13g2_buf_1, and trees built after placement leave
# their buffers far from their loads.
if {[info exists fanout_trees] && $fanout_trees} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -pre_placement
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# PLACEMENT
# A level's settings may pad every cell by some sites on each side.
set padding [expr {[info exists place_padding] ? [list -pad_left $place_padding -pad_right $place_padding] : {}}]
global_placement -skip_io -density $place_density -timing_driven -routability_driven {*}$padding

save_stage
