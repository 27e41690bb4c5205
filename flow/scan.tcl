source flow/common.tcl
source flow/settings.tcl
open_stage {slow fast}
read_sdc $sdc(func)
set block [ord::get_db_block]

# KEPT OFF THE CHAINS
set names {}
foreach cell [all_registers -clock $scan_excluded_clocks -cells] {
  lappend names [get_full_name $cell]
}
foreach inst [$block getInsts] {
  foreach pattern $scan_excluded_cells {
    if {[string match $pattern [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
}
set excluded [get_cells [lsort -unique $names]]
set_dont_touch $excluded
puts "SCAN [llength $excluded] registers kept off the chains"

# REPLACEMENT
# Done before the power grid, because scan_replace fails on IHP once the
# grid exists. The chains are stitched after placement.
scan_replace
unset_dont_touch $excluded

set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  }
}
puts "SCAN $scan scan registers, $plain plain registers"
if {$plain != [llength $excluded]} {
  error "$plain plain registers remain, [llength $excluded] were kept off the chains"
}

save_stage
