source flow/common.tcl
source flow/settings.tcl
open_stage {slow fast}
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*/$name/*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros match $name"
  }
  return $found
}

# MACRO ROWS
# Each row starts at the west core edge and touches the north or south core
# edge, so no short rows are left behind it.
foreach side {north south} {
  set x $core_llx
  foreach name $macro_row($side) {
    set inst [find_macro $name]
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set y [expr {$side eq "north" ? $core_ury - $height : $core_lly}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $macro_orient($side) -exact
    $inst setPlacementStatus FIRM
    puts [format "MACRO %-10s %-34s %s at (%.2f, %.2f)" $name [$master getName] $macro_orient($side) $x $y]
    set x [expr {ceil(($x + $width + $macro_spacing) / $site_width) * $site_width}]
  }
}

# LEGALITY
# A macro off the core, off the manufacturing grid or over another one stops
# the flow here.
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![$inst isPlaced]} {
    error "macro [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# ROWS
# The kit has no tap or end cells, so rows are only cut at the macros and
# their halo.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage
