source flow/common.tcl
source flow/settings.tcl
open_stage {slow fast}
set block [ord::get_db_block]

# CORE AND DIE
# Cells and macros over the core area give the starting utilization. The
# core is square, on the site grid, and the die adds the pad ring, the bond
# pads and the seal ring on every side.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$core_side_um eq ""} {
  set core_side_um [expr {sqrt(($cell_area + $macro_area) / $core_utilization)}]
}
set core_width [expr {ceil($core_side_um / $site_width) * $site_width}]
set core_height [expr {ceil($core_side_um / $row_height) * $row_height}]
set ring_depth [expr {$sealring_allowance + $bondpad_size + $pad_length + $pad_to_core}]
set die_side [expr {ceil(max($core_width, $core_height) + 2 * $ring_depth)}]
set core_x [expr {round(($die_side - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die_side - $core_height) / 2 / $row_height) * $row_height}]
puts [format "FLOORPLAN cells %.0f um2, macros %.0f um2, utilization %.3f" \
  $cell_area $macro_area [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "FLOORPLAN core %.2f x %.2f um at (%.2f, %.2f), die %.0f um square" \
  $core_width $core_height $core_x $core_y $die_side]

initialize_floorplan -site $site -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# TRACKS
# Signal layers share the cells' grid: 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $min_route_layer-$max_signal_layer

# PAD RING
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset [expr {$sealring_allowance + $bondpad_size}]

set placed {}
foreach side {north east south west} {
  set pads {}
  foreach entry $pad_order($side) {
    if {[info exists supply_pad($entry)]} {
      set found {}
      # By instance name: sorting the handles themselves followed their
      # memory addresses, so two builds gave equal supply pads other slots.
      foreach name [lsort -dictionary [lmap inst [get_cells -quiet u_pad_${side}_*] {get_full_name $inst}]] {
        set inst [get_cells $name]
        if {[get_property $inst ref_name] eq $supply_pad($entry) && $name ni $placed && $name ni $pads} {
          set found $name
          break
        }
      }
    } else {
      set found {}
      foreach iterm [[[$block findBTerm $entry] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
          lappend found [[$iterm getInst] getName]
        }
      }
    }
    if {[llength $found] != 1} {
      error "no single pad for $entry on the $side side"
    }
    lappend pads $found
  }
  place_pads -row IO_[string toupper $side] {*}$pads
  lappend placed {*}$pads
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [$inst getName] ni $placed} {
    error "pad [$inst getName] is in no side's order"
  }
}

place_corners sg13g2_Corner
foreach side {NORTH EAST SOUTH WEST} {
  place_io_fill -row IO_$side {*}$io_fillers
}

# PAD SUPPLIES
# The ring supplies are named before the pads are joined by abutment, so that
# the ring carries the chip's own nets.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment
place_bondpad -bond bondpad_70x70 $placed -offset [list 5.0 [expr {-$bondpad_size}]]
remove_io_rows

# PORT NETS
# Each signal port joins a bond pad to its pad cell and must never be
# buffered.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    [$bterm getNet] setDoNotTouch true
  }
}

# NETLIST CLEAN-UP
# Tie cells are split per load before the synthesis buffers go, because one
# tie may drive several buffers.
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]
remove_buffers

# CONSTRAINTS
# The other two modes are checked in sessions of their own after this one.
read_sdc $sdc(func)
require_constrained func

save_stage
