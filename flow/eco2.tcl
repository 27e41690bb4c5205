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

# Change 1's spares stay as it left them.
set file [open [file dirname $start]/spares_used.txt]
set first_spares [split [string trim [read $file]] \n]
close $file
foreach name $first_spares {
  lappend used [$block findInst $name]
}

# CELLS BEFORE THE CHANGE
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ST_START
# The adapter leaves ST_IDLE for ST_START on a pending update or load while
# placing is low, and holds ST_START while placing is high. Its register is
# the one state whose next value reads both requests, placing, itself and
# exactly one other state, ST_IDLE.
set adapter [state_register u_core/u_adapter/state 17]
set pending_update_flop [find_flop {u_core/u_adapter/pending_update$*}]
set pending_load_flop [find_flop {u_core/u_adapter/pending_load$*}]
set placing_flop [find_flop {u_core/u_correlator/placing$*}]
set watched [dict merge $adapter [dict create update $pending_update_flop load $pending_load_flop placing $placing_flop]]
set candidates {}
dict for {index flop} $adapter {
  if {$index == 0} continue
  set inputs [flops_in_cone [[$flop findITerm D] getNet] $watched 3]
  set states [lmap input $inputs {expr {[string is integer $input] && $input != $index ? $input : [continue]}}]
  if {$index in $inputs && [llength $states] == 1 && {update} in $inputs && {load} in $inputs && {placing} in $inputs} {
    lappend candidates [list $index [lindex $states 0]]
  }
}
lassign [only $candidates "ST_START, the state that waits for placing"] start_index idle_index
set start_flop [dict get $adapter $start_index]
set start_net [state_output $start_flop ST_START]
set idle_net [state_output [dict get $adapter $idle_index] ST_IDLE]
set start_next [[$start_flop findITerm D] getNet]
set placing_net [[$placing_flop findITerm Q] getNet]
set update_net [[$pending_update_flop findITerm Q] getNet]
set load_net [[$pending_load_flop findITerm Q] getNet]

# Its next value over every pattern of the five inputs, with every other
# input of the cone free: it must not depend on them.
lassign [patterns [lmap net [list $start_net $idle_net $placing_net $update_net $load_net] {$net getName}]] values mask
set start_value [dict get $values [$start_net getName]]
set idle_value [dict get $values [$idle_net getName]]
set placing_value [dict get $values [$placing_net getName]]
set request_value [expr {[dict get $values [$update_net getName]] | [dict get $values [$load_net getName]]}]
set wanted [expr {(($idle_value & ~$start_value & ~$placing_value & $request_value) | ($start_value & ~$idle_value & $placing_value)) & $mask}]
set care [expr {~($start_value & $idle_value) & $mask}]
dict for {name leaf} [support $start_next] {
  if {![dict exists $values $name]} {
    error "ECO: the next value of state\[$start_index\] also reads $name"
  }
}
if {([evaluate $start_next $values $mask] ^ $wanted) & $care} {
  error "ECO: state\[$start_index\] does not enter and hold as ST_START does"
}
puts "ECO ST_START state\[$start_index\], ST_IDLE state\[$idle_index\]"

# ADAPTER BUSY IN THE CORRELATOR
# busy resets to 1, so its flop holds it inverted and one inverter gives
# busy. In the correlator busy feeds only the acquire term, so every load
# there is moved to busy outside ST_START.
set busy_flop [find_flop {u_core/u_adapter/busy$_DFF_PN1_}]
set busy_nets {}
foreach load [loads_of [[$busy_flop findITerm Q] getNet]] {
  set inst [$load getInst]
  if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    lappend busy_nets [[$inst findITerm Y] getNet]
  }
}
set busy_net [only $busy_nets "busy, the inverted output of the busy flop"]
set acquire_loads [lmap load [loads_of $busy_net] {
  expr {[string match u_core/u_correlator/* [[$load getInst] getName]] ? $load : [continue]}
}]
if {![llength $acquire_loads]} {
  error "ECO: busy has no load in the correlator"
}
set settled_net [[[find_flop {u_core/u_correlator/settled$*}] findITerm Q] getNet]
foreach load $acquire_loads {
  set inst [$load getInst]
  set output [[$inst findITerm Y] getNet]
  foreach next [loads_of $output] {
    set reads_settled 0
    foreach iterm [[$next getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq $settled_net} {
        set reads_settled 1
      }
    }
    if {![string match u_core/u_correlator/* [[$next getInst] getName]] || !$reads_settled} {
      error "ECO: [$inst getName] feeds [[$next getInst] getName], which is not the acquire term"
    }
  }
}
puts "ECO busy on [$busy_net getName], [llength $acquire_loads] loads in the correlator"

# ID BIT 0
# Change 1 forced bit 0 low at address 0 through a spare o21ai and
# inverter. The released read data is 1 there, so the load goes back to it
# and the two spares return to their tie net.
set rdata0 [$block findNet eco1_rdata0]
if {$rdata0 eq "NULL"} {
  error "ECO: no net eco1_rdata0, so change 1 is not in this database"
}
set bit0_load [only [loads_of $rdata0] "load of eco1_rdata0"]
set bit0_inverter [[driver_of $rdata0] getInst]
set bit0_gate [[driver_of [[$bit0_inverter findITerm A] getNet]] getInst]
set read_net0 [[$bit0_gate findITerm B1] getNet]
if {[$bit0_inverter getName] ni $first_spares || [$bit0_gate getName] ni $first_spares} {
  error "ECO: the ID bit 0 cells are not change 1's spares"
}
lassign [values_of [list $read_net0 $rdata0] [address_values 0]] read_at_zero forced_at_zero mask
if {$read_at_zero != $mask || $forced_at_zero != 0} {
  error "ECO: at address 0 the released read data of bit 0 is not 1 or change 1's is not 0"
}
puts "ECO ID bit 0 back on [$read_net0 getName]"

# CHOICES
# The two gates sit by the correlator's acquire term, and repeaters carry
# ST_START over to them.
set acquire_point [mean_point [lmap load $acquire_loads {centre [$load getInst]}]]
set term_group [nearest_group $acquire_point {sg13g2_inv_4 1 sg13g2_nor2_2 1}]
set busy_inverter [take $term_group sg13g2_inv_4]
set term_gate [take $term_group sg13g2_nor2_2]

set span [expr {abs([lindex [centre $start_flop] 0] - [lindex [centre $term_gate] 0]) + abs([lindex [centre $start_flop] 1] - [lindex [centre $term_gate] 1])}]
set repeater_count [expr {max(0, int(ceil([um $span] / $repeater_spacing_um)) - 1)}]
set repeaters {}
for {set step 1} {$step <= $repeater_count} {incr step} {
  set share [expr {double($step) / ($repeater_count + 1)}]
  set point [list [expr {int([lindex [centre $start_flop] 0] + $share * ([lindex [centre $term_gate] 0] - [lindex [centre $start_flop] 0]))}] \
    [expr {int([lindex [centre $start_flop] 1] + $share * ([lindex [centre $term_gate] 1] - [lindex [centre $start_flop] 1]))}]]
  lappend repeaters [take [nearest_group $point {sg13g2_buf_4 1}] sg13g2_buf_4]
}
puts [format "ECO ST_START to the acquire term %.0f um apart, %d repeaters" [um $span] $repeater_count]

# EDITS
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_route_layer-$max_signal_layer
foreach layer [array names route_adjustment] {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}
global_route -start_incremental

# ST_START wire
set wire_net $start_net
set index 0
foreach repeater $repeaters {
  set repeated [new_net eco2_in_start_[incr index]]
  attach $repeater A $wire_net
  attach $repeater X $repeated
  set wire_net $repeated
}

# Acquire term: the correlator sees busy only outside ST_START.
set busy_n [new_net eco2_busy_n]
set running [new_net eco2_busy_running]
attach $busy_inverter A $busy_net
attach $busy_inverter Y $busy_n
attach $term_gate A $busy_n
attach $term_gate B $wire_net
attach $term_gate Y $running
foreach load $acquire_loads {
  attach [$load getInst] [[$load getMTerm] getName] $running
}

# ID bit 0 and the freed spares
attach [$bit0_load getInst] [[$bit0_load getMTerm] getName] $read_net0
set freed_nets {}
foreach inst [list $bit0_gate $bit0_inverter] {
  set tie [group_tie [regsub {_\d+$} [$inst getName] {}]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      release $inst
      release $net
      dict set changed [$net getName] $net
      $iterm disconnect
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      attach $inst [[$iterm getMTerm] getName] $tie
    }
  }
}
foreach name {eco1_rdata0 eco1_rdata0_n} {
  set net [$block findNet $name]
  if {[llength [$net getITerms]]} {
    error "ECO: $name still has pins"
  }
  dict unset changed $name
  odb::dbNet_destroy $net
  lappend freed_nets $name
}

foreach object $held {
  $object setDoNotTouch true
}

# CHECKS OF THE EDITS
lassign [patterns [list [$busy_net getName] [$start_net getName]]] values mask
set wanted [expr {[dict get $values [$busy_net getName]] & ~[dict get $values [$start_net getName]] & $mask}]
if {[evaluate $running $values $mask] != $wanted} {
  error "ECO: the correlator's busy is not busy outside ST_START"
}
set bit0_net [[[$bit0_load getInst] findITerm [[$bit0_load getMTerm] getName]] getNet]
if {$bit0_net ne $read_net0 || [cofactor $bit0_net [address_values 0]] ne 1} {
  error "ECO: ID bit 0 does not read 1 at address 0"
}
foreach inst [list $bit0_gate $bit0_inverter] {
  set tie [group_tie [regsub {_\d+$} [$inst getName] {}]]
  foreach iterm [$inst getITerms] {
    if {([$iterm isOutputSignal] && [$iterm getNet] ne "NULL") || ([$iterm isInputSignal] && [$iterm getNet] ne $tie)} {
      error "ECO: [$inst getName] is not back on its tie net"
    }
  }
}
foreach net [list $busy_net $start_net $read_net0] {
  if {[llength [loads_of $net]] > $max_fanout} {
    error "ECO: [$net getName] now has [llength [loads_of $net]] loads"
  }
}
puts "ECO new terms match the change"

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
global_route -end_incremental -congestion_report_file $out/eco2_congestion.rpt
detailed_route -output_drc $out/eco2_drc.rpt -verbose 1
set markers [detailed_route_num_drvs]
puts "ECO routing took [expr {[clock seconds] - $started}] s, $markers violations"

# RESULT
set antenna_nets [check_antennas -report_file $out/eco2_antennas.rpt]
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
set own_spares [lrange $used [llength $first_spares] end]
foreach inst $own_spares {
  lassign [centre $inst] x y
  puts [format "ECO spare %s %s at (%.1f, %.1f)" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}
puts "ECO freed [$bit0_gate getName] and [$bit0_inverter getName], nets $freed_nets removed"
puts "ECO [llength $rerouted] other nets rerouted by the router, listed in $out/eco2_rerouted.txt"
puts "ECO antenna violations on $antenna_nets nets"

# HAND-OFF FILES
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_power.v
set file [open $out/eco2_rerouted.txt w]
puts $file [join $rerouted \n]
close $file
# Both changes' spares, for the spare check; this change's alone, for the
# picture. The two freed cells stay listed with change 1's.
set file [open $out/spares_used.txt w]
foreach inst $used {
  puts $file [$inst getName]
}
close $file
set file [open $out/eco2_spares.txt w]
foreach inst $own_spares {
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
