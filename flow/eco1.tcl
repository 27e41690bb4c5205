source flow/common.tcl
source flow/settings.tcl
source flow/settings_route.tcl
if {[info exists ::env(ECO_THREADS)]} {
  set threads $::env(ECO_THREADS)
  set_thread_count $threads
}
set start $::env(ECO_START)
set out $::env(ECO_OUT)
file mkdir $out
load_libraries {slow}
read_db $start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater_spacing_um 500.0
set max_fanout 8                         ;# the kit's Liberty limit

source flow/eco_netlist.tcl

# CELLS BEFORE THE CHANGE
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# TAP STATES
# The tap unit's state machine is one-hot. The enable of above is
# TAP_CLAMP_HIGH and that of below TAP_CLAMP_LOW, which follows it in every
# case, and TAP_APPLY_LOW follows TAP_CLAMP_LOW.
set tap [state_register u_core/u_adapter/u_tap/tap_state 10]
set above_flop [find_flop {u_core/u_adapter/u_tap/above$*}]
set below_flop [find_flop {u_core/u_adapter/u_tap/below$*}]
set clamp_high [only [flops_in_cone [[$above_flop findITerm D] getNet] $tap 2] "TAP_CLAMP_HIGH, the enable of above"]
set clamp_low [only [flops_in_cone [[$below_flop findITerm D] getNet] $tap 2] "TAP_CLAMP_LOW, the enable of below"]
set high_net [state_output [dict get $tap $clamp_high] TAP_CLAMP_HIGH]
set low_net [state_output [dict get $tap $clamp_low] TAP_CLAMP_LOW]
if {[unbuffered [[[dict get $tap $clamp_low] findITerm D] getNet]] ne $high_net} {
  error "ECO: tap_state\[$clamp_low\] does not follow tap_state\[$clamp_high\] in every case"
}
set following {}
dict for {index flop} $tap {
  if {[unbuffered [[$flop findITerm D] getNet]] eq $low_net} {
    lappend following $index
  }
}
set apply_low [only $following "TAP_APPLY_LOW, the state after TAP_CLAMP_LOW"]
set apply_net [state_output [dict get $tap $apply_low] TAP_APPLY_LOW]
set above_net [[$above_flop findITerm Q] getNet]
set below_net [[$below_flop findITerm Q] getNet]
puts "ECO TAP_CLAMP_HIGH tap_state\[$clamp_high\], TAP_CLAMP_LOW tap_state\[$clamp_low\], TAP_APPLY_LOW tap_state\[$apply_low\]"

# ADAPTER STATES
# term_valid takes level_take, which is ST_LEVEL with a sample pair ready.
# ST_LEVEL is entered only for an update and holds itself while the level
# pass runs.
set adapter [state_register u_core/u_adapter/state 17]
set term_flop [find_flop {u_core/u_adapter/term_valid$*}]
set level [only [flops_in_cone [[$term_flop findITerm D] getNet] $adapter 2] "ST_LEVEL, the state of term_valid"]
set level_flop [dict get $adapter $level]
set level_net [state_output $level_flop ST_LEVEL]
set update_flop [find_flop {u_core/u_adapter/is_update$*}]
set level_inputs [flops_in_cone [[$level_flop findITerm D] getNet] [dict create update $update_flop self $level_flop] 2]
if {$level_inputs ne {self update}} {
  error "ECO: state\[$level\] does not read is_update and itself"
}
puts "ECO ST_LEVEL state\[$level\]"

# ADAPTER RESET
# Every adapter flop's reset comes from one source through buffers. The
# flag takes the nearest of those nets that has room for one more load.
set reset_nets [dict create]
set reset_sources {}
foreach inst [$block getInsts] {
  if {![string match u_core/u_adapter/* [$inst getName]]} continue
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  dict set reset_nets [[$iterm getNet] getName] [$iterm getNet]
  lappend reset_sources [source_of [$iterm getNet]]
}
set reset_source [only [lsort -unique $reset_sources] "source of the adapter resets"]
puts "ECO adapter reset from [lindex $reset_source 0], [dict size $reset_nets] nets"

# REGISTER READ DATA
# resp_rdata[k] loads register_rdata[k] on a register read. In its cone the
# read data is the one net that reads every address bit and shares no input
# with the rest of the cone, so all address decoding runs through it and a
# change there alters register reads only. At an address that no register
# uses the read data is 0, which gives its polarity.
foreach bit {0 1 6} {
  set flop [bit_flop u_core/u_regs/resp_rdata $bit]
  set data [[$flop findITerm D] getNet]
  set found {}
  dict for {name net} [cone_nets $data] {
    set inputs [support $net]
    if {[llength [lmap address $address_names {expr {[dict exists $inputs $address] ? [continue] : $address}}]]} continue
    set rest [support $data [list $name]]
    dict unset rest $name
    if {![dict size $rest]} continue
    set shared 0
    dict for {leaf object} $inputs {
      if {[dict exists $rest $leaf]} {
        set shared 1
      }
    }
    if {!$shared} {
      lappend found $net
    }
  }
  set outermost {}
  foreach net $found {
    set inner 0
    foreach load [loads_of $net] {
      foreach output [[$load getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] in $found} {
          set inner 1
        }
      }
    }
    if {!$inner} {
      lappend outermost $net
    }
  }
  set read_net($bit) [only $outermost "register read data of resp_rdata\[$bit\]"]
  if {[llength [loads_of $read_net($bit)]] != 1} {
    error "ECO: [$read_net($bit) getName] has [llength [loads_of $read_net($bit)]] loads, one expected"
  }
  set read_inverted($bit) [cofactor $read_net($bit) [address_values 31]]
  if {$read_inverted($bit) ni {0 1}} {
    error "ECO: [$read_net($bit) getName] at an unused address is $read_inverted($bit)"
  }
  puts "ECO register_rdata\[$bit\] on [$read_net($bit) getName][expr {$read_inverted($bit) ? ", inverted" : ""}]"
}

# The release reads ID bits 1 and 0 as 0 and 1, and STATUS bit 6 as 0.
foreach {bit address wanted} {0 0 1  1 0 0  6 2 0} {
  set value [cofactor $read_net($bit) [address_values $address]]
  if {$value ne ($wanted ^ $read_inverted($bit))} {
    error "ECO: register_rdata\[$bit\] at address $address reads $value"
  }
}
if {$read_inverted(0) || $read_inverted(1) || !$read_inverted(6)} {
  error "ECO: the read data polarities are not those that the change is wired for"
}

# ADDRESS DECODES
# Nets that read only the address, by their 32 values. STATUS takes an
# existing decode of address 2. Address 0 is the NOR of two nets that are
# both low only there.
set decodes [dict create]
lassign [patterns $address_names] values mask
set stack $address_nets
while {[llength $stack]} {
  set stack [lassign $stack net]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    foreach output [[$load getInst] getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL" || ![is_logic $output]} continue
      set candidate [$output getNet]
      if {[dict exists $decodes [$candidate getName]]} continue
      set inputs [dict keys [support $candidate]]
      if {[llength [lmap input $inputs {expr {$input in $address_names ? [continue] : $input}}]]} continue
      dict set decodes [$candidate getName] [list $candidate [evaluate $candidate $values $mask]]
      lappend stack $candidate
    }
  }
}
puts "ECO [dict size $decodes] nets decode the address alone"

# CHOICES
# The flag logic sits by the tap unit and the adapter state, the read terms
# by the register read logic.
set adapter_point [mean_point [lmap net [list $above_net $below_net $apply_net $level_net] {centre [[driver_of $net] getInst]}]]
set flag_group [nearest_group $adapter_point {sg13g2_dfrbp_1 1 sg13g2_o21ai_1 1 sg13g2_a21oi_1 1}]
set flag [take $flag_group sg13g2_dfrbp_1]
set clamping_gate [take $flag_group sg13g2_o21ai_1]
set next_gate [take $flag_group sg13g2_a21oi_1]

set reset_net ""
set best_distance inf
dict for {name net} $reset_nets {
  if {[llength [loads_of $net]] >= $max_fanout} continue
  foreach iterm [$net getITerms] {
    set gap [distance [centre $flag] [centre [$iterm getInst]]]
    if {$gap < $best_distance} {
      set best_distance $gap
      set reset_net $net
    }
  }
}
if {$reset_net eq ""} {
  error "ECO: every adapter reset net is at its fanout limit"
}
if {[lindex [source_of [[$level_flop findITerm CLK] getNet]] 0] ne [lindex [source_of [[$flag findITerm CLK] getNet]] 0]} {
  error "ECO: [$flag getName] is not on the clock of the adapter state"
}

set read_points {}
foreach bit {0 1 6} {
  lappend read_points [centre [[driver_of $read_net($bit)] getInst]] [centre [[lindex [loads_of $read_net($bit)] 0] getInst]]
}
set read_point [mean_point $read_points]
set read_group [nearest_group $read_point {sg13g2_nor2_2 2 sg13g2_inv_4 2 sg13g2_o21ai_1 1 sg13g2_mux2_1 1}]
set read_centre [mean_point [lmap inst [dict get $groups $read_group] {centre $inst}]]

set status_net ""
set best_distance inf
set pairs {}
dict for {name entry} $decodes {
  lassign $entry net values
  set room [expr {$max_fanout - [llength [loads_of $net]]}]
  set gap [distance $read_centre [centre [[driver_of $net] getInst]]]
  if {$values == (1 << 2) && $room >= 1 && $gap < $best_distance} {
    set status_net $net
    set best_distance $gap
  }
  if {!($values & 1) && $room >= 2} {
    lappend pairs [list $net $values $gap]
  }
}
if {$status_net eq ""} {
  error "ECO: no net with room for a load decodes address 2"
}
set id_pair {}
set best_distance inf
foreach first $pairs {
  foreach second $pairs {
    lassign $first net_a values_a gap_a
    lassign $second net_b values_b gap_b
    if {$net_a eq $net_b || ($values_a | $values_b) != 0xfffffffe || $gap_a + $gap_b >= $best_distance} continue
    set id_pair [list $net_a $net_b]
    set best_distance [expr {$gap_a + $gap_b}]
  }
}
if {![llength $id_pair]} {
  error "ECO: no two address nets with room are both low only at address 0"
}
lassign $id_pair id_high id_low
puts "ECO STATUS decode [$status_net getName], ID decode NOR of [$id_high getName] and [$id_low getName]"

# Repeaters split the flag wire into runs of at most the spacing.
set mux [take $read_group sg13g2_mux2_1]
set span [expr {abs([lindex [centre $flag] 0] - [lindex [centre $mux] 0]) + abs([lindex [centre $flag] 1] - [lindex [centre $mux] 1])}]
set repeater_count [expr {max(0, int(ceil([um $span] / $repeater_spacing_um)) - 1)}]
set repeaters {}
for {set step 1} {$step <= $repeater_count} {incr step} {
  set share [expr {double($step) / ($repeater_count + 1)}]
  set point [list [expr {int([lindex [centre $flag] 0] + $share * ([lindex [centre $mux] 0] - [lindex [centre $flag] 0]))}] \
    [expr {int([lindex [centre $flag] 1] + $share * ([lindex [centre $mux] 1] - [lindex [centre $flag] 1]))}]]
  lappend repeaters [take [nearest_group $point {sg13g2_buf_4 1}] sg13g2_buf_4]
}
puts [format "ECO flag to STATUS mux %.0f um apart, %d repeaters" [um $span] $repeater_count]

# EDITS
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_route_layer-$max_signal_layer
foreach layer [array names route_adjustment] {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}
global_route -start_incremental

# Clamp flag: set by a clamped cluster tap, cleared in ST_LEVEL.
set clamping_n [new_net eco1_clamping_n]
set flag_next [new_net eco1_clamped_next]
set flag_n [new_net eco1_clamped_n]
attach $clamping_gate A1 $above_net
attach $clamping_gate A2 $below_net
attach $clamping_gate B1 $apply_net
attach $clamping_gate Y $clamping_n
attach $next_gate A1 $clamping_n
attach $next_gate A2 $flag_n
attach $next_gate B1 $level_net
attach $next_gate Y $flag_next
attach $flag D $flag_next
attach $flag RESET_B $reset_net
attach $flag Q_N $flag_n

# Flag wire
set wire_net $flag_n
set index 0
foreach repeater $repeaters {
  set repeated [new_net eco1_clamped_n_[incr index]]
  attach $repeater A $wire_net
  attach $repeater X $repeated
  set wire_net $repeated
}

# STATUS bit 6 reads the flag. The read data is inverted and 1 at STATUS,
# so the mux passes the inverted flag there.
set read_load(6) [lindex [loads_of $read_net(6)] 0]
set status_out [new_net eco1_rdata6_n]
attach $mux A0 $read_net(6)
attach $mux A1 $wire_net
attach $mux S $status_net
attach $mux X $status_out
attach [$read_load(6) getInst] [[$read_load(6) getMTerm] getName] $status_out

# ID bits 1 and 0 read 1 and 0 at address 0.
set read_load(1) [lindex [loads_of $read_net(1)] 0]
set read_load(0) [lindex [loads_of $read_net(0)] 0]
set id_select [new_net eco1_id_select]
set bit1_n [new_net eco1_rdata1_n]
set bit1 [new_net eco1_rdata1]
set bit0_n [new_net eco1_rdata0_n]
set bit0 [new_net eco1_rdata0]
set select_gate [take $read_group sg13g2_nor2_2]
attach $select_gate A $id_high
attach $select_gate B $id_low
attach $select_gate Y $id_select
set bit1_gate [take $read_group sg13g2_nor2_2]
attach $bit1_gate A $read_net(1)
attach $bit1_gate B $id_select
attach $bit1_gate Y $bit1_n
set bit1_inverter [take $read_group sg13g2_inv_4]
attach $bit1_inverter A $bit1_n
attach $bit1_inverter Y $bit1
attach [$read_load(1) getInst] [[$read_load(1) getMTerm] getName] $bit1
set bit0_gate [take $read_group sg13g2_o21ai_1]
attach $bit0_gate A1 $id_high
attach $bit0_gate A2 $id_low
attach $bit0_gate B1 $read_net(0)
attach $bit0_gate Y $bit0_n
set bit0_inverter [take $read_group sg13g2_inv_4]
attach $bit0_inverter A $bit0_n
attach $bit0_inverter Y $bit0
attach [$read_load(0) getInst] [[$read_load(0) getMTerm] getName] $bit0

foreach object $held {
  $object setDoNotTouch true
}

# CHECKS OF THE EDITS
# The new terms against the change's logic, by their values over every
# input pattern.
lassign [patterns [list [$above_net getName] [$below_net getName] [$apply_net getName] [$level_net getName] [$flag_n getName]]] values mask
set above_value [dict get $values [$above_net getName]]
set below_value [dict get $values [$below_net getName]]
set apply_value [dict get $values [$apply_net getName]]
set level_value [dict get $values [$level_net getName]]
set flag_value [expr {~[dict get $values [$flag_n getName]] & $mask}]
set wanted [expr {~$level_value & ($flag_value | ($apply_value & ($above_value | $below_value))) & $mask}]
if {[evaluate $flag_next $values $mask] != $wanted} {
  error "ECO: the flag's next state is not the change's"
}
foreach {bit net} [list 0 $bit0 1 $bit1 6 $status_out] {
  for {set address 0} {$address < 32} {incr address} {
    foreach flag_low {1 0} {
      if {$bit != 6 && !$flag_low} continue
      set inputs_held [dict merge [address_values $address] [dict create [$flag_n getName] $flag_low]]
      lassign [values_of [list $read_net($bit) $net] $inputs_held] before after mask
      if {$bit == 6 && $address == 2 && !$flag_low} {
        set before 0
      } elseif {$bit != 6 && $address == 0} {
        set before [expr {$bit ? $mask : 0}]
      }
      if {$after != $before} {
        error "ECO: register_rdata\[$bit\] at address $address is not the change's"
      }
    }
  }
}
foreach net [list $above_net $below_net $apply_net $level_net $reset_net $status_net $id_high $id_low] {
  if {[llength [loads_of $net]] > $max_fanout} {
    error "ECO: [$net getName] now has [llength [loads_of $net]] loads"
  }
}
puts "ECO new terms match the change at every address and flag value"

# ROUTING
# The nets whose pins changed lose their wires and are routed again. The
# router keeps the others, though it may move neighbours to make room.
set wires_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set wires_before [$net getName] [wire_lengths $net]
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO [dict size $changed] nets routed again"
set started [clock seconds]
global_route -end_incremental -congestion_report_file $out/eco1_congestion.rpt
detailed_route -output_drc $out/eco1_drc.rpt -verbose 1
set markers [detailed_route_num_drvs]
puts "ECO routing took [expr {[clock seconds] - $started}] s, $markers violations"

# RESULT
set antenna_nets [check_antennas -report_file $out/eco1_antennas.rpt]
set moved {}
dict for {name entry} $cells_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $entry} {
    lappend moved $name
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
set rerouted {}
set too_high {}
dict for {name net} $changed {
  set lengths [wire_lengths $net]
  set text [join [lmap {layer length} $lengths {format "%s %.1f" $layer [um $length]}] ", "]
  puts "ECO net $name: $text"
  foreach layer [dict keys $lengths] {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $max_signal_layer] getRoutingLevel]} {
      lappend too_high $name
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $changed $name] || ![dict exists $wires_before $name]} continue
  if {[wire_lengths $net] ne [dict get $wires_before $name]} {
    lappend rerouted $name
  }
}
foreach inst $used {
  lassign [centre $inst] x y
  puts [format "ECO spare %s %s at (%.1f, %.1f)" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}
puts "ECO flag reset on [$reset_net getName]"
puts "ECO [llength $rerouted] other nets rerouted by the router, listed in $out/eco1_rerouted.txt"
puts "ECO antenna violations on $antenna_nets nets"

# HAND-OFF FILES
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_power.v
set file [open $out/eco1_rerouted.txt w]
puts $file [join $rerouted \n]
close $file
set file [open $out/spares_used.txt w]
foreach inst $used {
  puts $file [$inst getName]
}
close $file
set chains [file dirname $start]/${design}_scan_chains.tsv
if {[file exists $chains]} {
  file copy -force $chains $out/${design}_scan_chains.tsv
}

set faults {}
if {$markers} {
  lappend faults "$markers routing violations"
}
if {$antenna_nets} {
  lappend faults "antenna violations on $antenna_nets nets"
}
if {[llength $moved] || $added} {
  lappend faults "[llength $moved] cells changed or moved, $added added"
}
if {[llength $too_high]} {
  lappend faults "new wires above $max_signal_layer on $too_high"
}
if {[llength $faults]} {
  error "ECO: [join $faults {, }]"
}
puts "ECO written to $out"
