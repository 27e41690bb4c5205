source flow/common.tcl
source flow/settings.tcl
open_stage {slow fast}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ROWS
# Rows are the placeable area once the macros and their halo are cut out.
# Segments are kept by height, and each row lists the runs of fixed cells
# placed here.
set rows {}
set heights [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set entry [list $row [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  lappend rows $entry
  dict lappend heights [expr {([$box yMin] + [$box yMax]) / 2}] $entry
}
set levels [lsort -integer [dict keys $heights]]
set taken [dict create]

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  return $master
}

# Finds the free run of width dbu nearest to (x, y) and takes it. Rows are
# searched outward from y and the search stops once they lie farther than
# the best run found.
proc take_segment {x y width} {
  global heights levels taken
  set best {}
  set best_distance inf
  set order [lsort -real -index 0 [lmap level $levels {list [expr {abs($level - $y)}] $level}]]
  foreach pair $order {
    lassign $pair dy level
    if {$dy >= $best_distance} break
    foreach entry [dict get $heights $level] {
      lassign $entry row x0 x1
      if {$x1 - $x0 < $width} continue
      set site_width [[$row getSite] getWidth]
      set left [expr {$x0 + (max($x0, min($x - $width / 2, $x1 - $width)) - $x0) / $site_width * $site_width}]
      set used [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}]
      set moved 1
      while {$moved} {
        set moved 0
        foreach segment $used {
          lassign $segment start end
          if {$left < $end && $start < $left + $width} {
            set left [expr {$x0 + ($end - $x0 + $site_width - 1) / $site_width * $site_width}]
            set moved 1
          }
        }
      }
      if {$left + $width > $x1} continue
      set distance [expr {hypot($dy, abs($left + $width / 2 - $x))}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $row $left]
      }
    }
  }
  if {![llength $best]} {
    error "no free row segment near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
  }
  lassign $best row left
  dict lappend taken $row [list $left [expr {$left + $width}]]
  return $best
}

# Fixed cells placed by earlier stages (the sample clock flops) hold their
# segments already.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || ![$inst isFixed]} continue
  set box [$inst getBBox]
  foreach entry [dict get $heights [expr {([$box yMin] + [$box yMax]) / 2}]] {
    lassign $entry row x0 x1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
      dict lappend taken $row [list [$box xMin] [$box xMax]]
    }
  }
}

proc place_fixed {inst row x} {
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

# LOGIC AREA
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set core [$block getCoreArea]

# SPARE GROUPS
# A regular grid over the core, each group a run of abutting cells in one
# row with its own tie cell. Data inputs and resets are tied low. A spare
# flop takes the core clock, so that an ECO needs no new clock wire, and it
# stays without dont_touch because the tree builder stops on one.
set tie [master_of sg13g2_tielo]
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set clock_net [[[$iterm getInst] findITerm p2c] getNet]
  }
}
set group_width [$tie getWidth]
set group_area 0.0
foreach name $spare_group {
  set master [master_of $name]
  incr group_width [$master getWidth]
  set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set columns [expr {int(ceil([$core dx] / double($spare_pitch_um * $dbu)))}]
set lines [expr {int(ceil([$core dy] / double($spare_pitch_um * $dbu)))}]
set spare_count 0
set spare_boxes {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
    set y [expr {[$core yMin] + ($line + 0.5) * [$core dy] / $lines}]
    lassign [take_segment [expr {int($x)}] [expr {int($y)}] $group_width] row left
    set group spare_${line}_$column
    set tie_net [odb::dbNet_create $block ${group}_tie_lo]
    set tie_inst [odb::dbInst_create $block $tie ${group}_tie]
    [$tie_inst findITerm L_LO] connect $tie_net
    place_fixed $tie_inst $row $left
    set x_next [expr {$left + [$tie getWidth]}]
    set index 0
    foreach name $spare_group {
      set master [master_of $name]
      set inst [odb::dbInst_create $block $master ${group}_[incr index]]
      set flop 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
          [$inst findITerm [$mterm getName]] connect $clock_net
          set flop 1
        } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      place_fixed $inst $row $x_next
      $inst setDoNotTouch [expr {!$flop}]
      incr x_next [$master getWidth]
    }
    $tie_inst setDoNotTouch true
    $tie_net setDoNotTouch true
    lappend spare_boxes [list $left [[$row getBBox] yMin] $x_next [[$row getBBox] yMax]]
    incr spare_count
  }
}
set spare_area [expr {$spare_count * $group_area}]
puts [format "SPARES %d groups of %d cells, %.0f um2, %.2f%% of %.0f um2 of logic" \
  $spare_count [llength $spare_group] $spare_area [expr {100 * $spare_area / $logic_area}] $logic_area]
if {$spare_area < $spare_fraction * $logic_area} {
  error "spare cells fall short of [expr {100 * $spare_fraction}]% of the logic area"
}

# DECAP
# Short runs of decap on a finer grid. Each grid box gets decap in
# proportion to the logic that global placement put in it, so that the
# charge sits where the switching is. Every box gets at least one cell,
# because repair later puts buffers on long wires through empty areas.
set decap [master_of $decap_cell]
set decap_area [expr {[$decap getWidth] * [$decap getHeight] / double($dbu * $dbu)}]
set columns [expr {int(ceil([$core dx] / double($decap_pitch_um * $dbu)))}]
set lines [expr {int(ceil([$core dy] / double($decap_pitch_um * $dbu)))}]
set box_width [expr {[$core dx] / double($columns)}]
set box_height [expr {[$core dy] / double($lines)}]
set local [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set column [expr {int((([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $box_width)}]
  set line [expr {int((([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $box_height)}]
  dict incr local [expr {min($line, $lines - 1)}],[expr {min($column, $columns - 1)}] \
    [expr {[$master getWidth] * [$master getHeight]}]
}
set decap_count 0
set decap_boxes {}
for {set key 0} {$key < $lines * $columns} {incr key} {
  set line [expr {$key / $columns}]
  set column [expr {$key % $columns}]
  set area [expr {[dict exists $local $line,$column] ? [dict get $local $line,$column] : 0}]
  set count [expr {max(1, int(ceil($decap_fraction * $area / double($dbu * $dbu) / $decap_area)))}]
  set x [expr {[$core xMin] + ($column + 0.5) * $box_width}]
  set y [expr {[$core yMin] + ($line + 0.5) * $box_height}]
  set width [expr {$count * [$decap getWidth]}]
  lassign [take_segment [expr {int($x)}] [expr {int($y)}] $width] row left
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $decap decap_${line}_${column}_$index]
    place_fixed $inst $row [expr {$left + $index * [$decap getWidth]}]
    incr decap_count
  }
  lappend decap_boxes [list $left [[$row getBBox] yMin] [expr {$left + $width}] [[$row getBBox] yMax]]
}
set total_decap [expr {$decap_count * $decap_area}]
puts [format "DECAP %d cells, %.0f um2, %.2f%% of the logic area" \
  $decap_count $total_decap [expr {100 * $total_decap / $logic_area}]]
if {$total_decap < $decap_fraction * $logic_area} {
  error "decap falls short of [expr {100 * $decap_fraction}]% of the logic area"
}

# REACH
# Every logic cell must lie within reach of a decap run, and every row point,
# sampled every 15 um along every fourth row, within reach of a spare group.
# Cells that global placement left over a macro are moved off it by the
# legalizer, so they are judged by the check on the legal placement.
set row_points {}
set step 0
foreach y $levels {
  if {[incr step] % 4} continue
  foreach entry [dict get $heights $y] {
    lassign $entry row x0 x1
    for {set x $x0} {$x <= $x1} {incr x [expr {15 * $dbu}]} {
      lappend row_points [list $x $y]
    }
  }
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set logic_points {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || [string match spare_* [$inst getName]] || [string match decap_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set covered 0
  foreach macro $macro_boxes {
    lassign $macro x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend logic_points [list $x $y]
  }
}

proc farthest {boxes points} {
  global dbu
  set bin [expr {200 * $dbu}]
  set bins [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    dict lappend bins [expr {($x0 + $x1) / 2 / $bin}],[expr {($y0 + $y1) / 2 / $bin}] $box
  }
  set worst 0.0
  set where {}
  foreach point $points {
    lassign $point x y
    set nearest inf
    set bin_x [expr {$x / $bin}]
    set bin_y [expr {$y / $bin}]
    for {set i -1} {$i <= 1} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        set key [expr {$bin_x + $i}],[expr {$bin_y + $j}]
        if {![dict exists $bins $key]} continue
        foreach box [dict get $bins $key] {
          lassign $box bx0 by0 bx1 by1
          set dx [expr {max(0, max($bx0 - $x, $x - $bx1))}]
          set dy [expr {max(0, max($by0 - $y, $y - $by1))}]
          set nearest [expr {min($nearest, hypot($dx, $dy))}]
        }
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set where [format "(%.1f, %.1f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  return [list [expr {$worst / $dbu}] $where]
}
lassign [farthest $decap_boxes $logic_points] reach where
puts [format "DECAP farthest logic cell %.1f um from decap, at %s" $reach $where]
if {$reach > $decap_reach_um} {
  error "a logic cell lies over $decap_reach_um um from decap"
}
lassign [farthest $spare_boxes $row_points] reach where
puts [format "SPARES farthest row point %.1f um from a group, at %s" $reach $where]
if {$reach > $spare_reach_um} {
  error "a row point lies over $spare_reach_um um from a spare group"
}

global_connect
save_stage
