source flow/common.tcl
source flow/settings.tcl
open_stage {slow fast}
source $platform/setRC.tcl
read_sdc $sdc(func)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The core-side pin of a port's pad cell.
proc pad_pin {port pin} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [[$iterm getInst] findITerm $pin]
    }
  }
  error "$port has no pad"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN FLOPS
# Every scan flop must be clocked from the clk_core pad, directly or through
# one clock gate, so that the chains shift on one clock and need no lockup
# latch.
set clock_net [[pad_pin clk_core p2c] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne $clock_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] findITerm CLK] getNet] ne $clock_net} {
      error "[$inst getName] is not clocked from clk_core"
    }
  }
  foreach pin {SCD SCE} {
    if {[[$inst findITerm $pin] getNet] ne "NULL"} {
      error "[$inst getName]/$pin is connected already"
    }
  }
  lappend flops [list $inst {*}[center $inst]]
}
set chain_count [llength $scan_heads]
set flop_count [llength $flops]
puts "STITCH $flop_count scan flops in $chain_count chains"

# ORDER
# The flops are split into horizontal bands of equal count, the lowest band
# for the lowest scan pins. Each band is walked from west to east in columns,
# up one column and down the next.
set flops [lsort -integer -index 2 $flops]
set column [expr {int($scan_column_um * $dbu)}]
set x0 [[$block getCoreArea] xMin]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set keyed {}
  foreach entry [lrange $flops $first $last] {
    lassign $entry inst x y
    set pass [expr {($x - $x0) / $column}]
    lappend keyed [list $pass [expr {$pass % 2 ? -$y : $y}] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  lappend chains [lmap entry $keyed {lindex $entry 2}]
}

# STITCHING
# Shift data runs from Q to SCD. A flop whose Q drives nothing gets a net of
# its own for the chain.
set scan_enable [[pad_pin scan_en p2c] getNet]
set test_mode [[pad_pin test_mode p2c] getNet]
set mux_master [[ord::get_db] findMaster $scan_mux_cell]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[pad_pin [lindex $scan_heads $chain] p2c] getNet]
  set length 0.0
  set longest 0.0
  set previous [center [[pad_pin [lindex $scan_heads $chain] p2c] getInst]]
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $scan_enable
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm Q] connect $net
    }
    set here [center $inst]
    set hop [expr {(abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])) / double($dbu)}]
    set length [expr {$length + $hop}]
    set longest [expr {max($longest, $hop)}]
    set previous $here
  }

  # Tail to the pad through a mux that test_mode selects. The netlist's own
  # output logic stays on the other input.
  set c2p [pad_pin [lindex $scan_tails $chain] c2p]
  set functional [$c2p getNet]
  set mux [odb::dbInst_create $block $mux_master "u_core/u_scan_mux_$chain"]
  set output [odb::dbNet_create $block "u_core/scan_out_$chain"]
  $c2p disconnect
  [$mux findITerm A0] connect $functional
  [$mux findITerm A1] connect $net
  [$mux findITerm S] connect $test_mode
  [$mux findITerm X] connect $output
  $c2p connect $output
  set core [$block getCoreArea]
  lassign [center [$c2p getInst]] x y
  $mux setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$mux_master getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [$mux_master getHeight])}]
  $mux setPlacementStatus PLACED
  puts [format "STITCH chain %d: %s to %s, %d flops, %.0f um of hops, longest %.0f um" $chain \
    [lindex $scan_heads $chain] [lindex $scan_tails $chain] [llength [lindex $chains $chain]] $length $longest]
}
global_connect

# CHAIN LIST
set file [open $build/scan_chains.tsv w]
puts $file "chain\tscan_in\tscan_out\tposition\tinstance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  foreach inst [lindex $chains $chain] {
    puts $file "$chain\t[lindex $scan_heads $chain]\t[lindex $scan_tails $chain]\t[incr position]\t[$inst getName]"
  }
}
close $file

# REPAIR
# The scan enable now reaches every scan flop. As in the repair stage, the
# case analysis on test_mode and scan_en is lifted so that their nets are
# buffered.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_slack_margin -skip_last_gasp
detailed_placement
check_placement -verbose

report_worst_slack -max
report_tns
save_stage
