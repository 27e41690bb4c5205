# NETLIST QUERIES
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Input pins, without the antenna diodes, which the fanout limit leaves out.
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc cell_function {master pin} {
  global functions
  if {![info exists functions($master/$pin)]} {
    set port [lindex [get_lib_pins -quiet */$master/$pin] 0]
    set functions($master/$pin) [expr {$port eq "" ? "" : [$port function]}]
  }
  return $functions($master/$pin)
}

proc is_logic {driver} {
  set function [cell_function [[[$driver getInst] getMaster] getName] [[$driver getMTerm] getName]]
  return [expr {$function ne "" && ![regexp {IQ|int_GATE} $function]}]
}

# The register outputs, ports and undriven nets that a net's logic reads,
# stopping at the nets named in cut.
proc support {net {cut {}}} {
  set leaves [dict create]
  set seen [dict create]
  set stack [list $net]
  while {[llength $stack]} {
    set stack [lassign $stack current]
    set name [$current getName]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set driver [driver_of $current]
    if {$name in $cut || $driver eq "NULL" || ![is_logic $driver]} {
      dict set leaves $name $current
      continue
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend stack [$iterm getNet]
      }
    }
  }
  return $leaves
}

# Every net of the logic cone ahead of net.
proc cone_nets {net} {
  set nets [dict create]
  set stack [list $net]
  while {[llength $stack]} {
    set stack [lassign $stack current]
    set driver [driver_of $current]
    if {[dict exists $nets [$current getName]] || $driver eq "NULL" || ![is_logic $driver]} continue
    dict set nets [$current getName] $current
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend stack [$iterm getNet]
      }
    }
  }
  return $nets
}

# Bit-parallel evaluation: bit k of each leaf's value is that leaf in
# pattern k, and the Liberty function of each cell combines them.
proc patterns {names} {
  set size [expr {1 << [llength $names]}]
  set values [dict create]
  set index 0
  foreach name $names {
    set block [expr {1 << $index}]
    set value [expr {((1 << $block) - 1) << $block}]
    for {set length [expr {2 * $block}]} {$length < $size} {set length [expr {2 * $length}]} {
      set value [expr {$value | ($value << $length)}]
    }
    dict set values $name $value
    incr index
  }
  return [list $values [expr {(1 << $size) - 1}]]
}

proc evaluate {net values mask} {
  set ::known $values
  return [value_of $net $mask]
}

proc value_of {net mask} {
  set name [$net getName]
  if {[dict exists $::known $name]} {
    return [dict get $::known $name]
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![is_logic $driver]} {
    error "ECO: $name is an input that the evaluation was not given"
  }
  set inst [$driver getInst]
  set function [cell_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]
  if {$function in {0 1}} {
    set result [expr {$function ? $mask : 0}]
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set pin([[$iterm getMTerm] getName]) [value_of [$iterm getNet] $mask]
      }
    }
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} [string map {! ~ * & + |} $function] {$pin(&)} expression
    set result [expr "($expression) & \$mask"]
  }
  dict set ::known $name $result
  return $result
}

# Values of net over all patterns of its other leaves, with the named
# leaves held. Returns 0, 1, "varies" or the name of the leaf it follows.
proc cofactor {net held} {
  set others {}
  dict for {name leaf} [support $net] {
    if {![dict exists $held $name]} {
      lappend others $name
    }
  }
  if {[llength $others] > 22} {
    error "ECO: [$net getName] reads [llength $others] free inputs, too many to enumerate"
  }
  lassign [patterns $others] values mask
  dict for {name value} $held {
    dict set values $name [expr {$value ? $mask : 0}]
  }
  set result [evaluate $net $values $mask]
  if {$result == 0} {
    return 0
  } elseif {$result == $mask} {
    return 1
  }
  foreach name $others {
    if {$result == [dict get $values $name]} {
      return $name
    }
  }
  return varies
}

# Values of nets over every pattern of their free inputs, with the named
# inputs held. The mask comes last.
proc values_of {nets held} {
  set others {}
  foreach net $nets {
    dict for {name leaf} [support $net] {
      if {![dict exists $held $name] && $name ni $others} {
        lappend others $name
      }
    }
  }
  if {[llength $others] > 22} {
    error "ECO: [llength $others] free inputs, too many to enumerate"
  }
  lassign [patterns $others] values mask
  dict for {name value} $held {
    dict set values $name [expr {$value ? $mask : 0}]
  }
  return [list {*}[lmap net $nets {evaluate $net $values $mask}] $mask]
}

# The net behind buffers, so that a buffered copy of a state counts as
# the state.
proc unbuffered {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Source of a reset or clock net through buffers and inverters, with the
# number of inversions on the way.
proc source_of {net} {
  set inversions 0
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list [$net getName] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      return [list [$inst getName]/[[$driver getMTerm] getName] [expr {$inversions % 2}]]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The registers of flops that a net's logic reaches within depth gates.
# Buffers and inverters count as no gate.
proc flops_in_cone {net flops depth} {
  set found {}
  set seen [dict create]
  set level [list $net]
  for {set step 0} {$step <= $depth} {incr step} {
    set next {}
    while {[llength $level]} {
      set level [lassign $level current]
      set current [unbuffered $current]
      set driver [driver_of $current]
      if {[dict exists $seen [$current getName]] || $driver eq "NULL"} continue
      dict set seen [$current getName] 1
      set inst [$driver getInst]
      dict for {index flop} $flops {
        if {$inst eq $flop} {
          lappend found $index
        }
      }
      if {![is_logic $driver]} continue
      set transparent [string match sg13g2_inv_* [[$inst getMaster] getName]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          if {$transparent} {
            lappend level [$iterm getNet]
          } else {
            lappend next [$iterm getNet]
          }
        }
      }
    }
    set level $next
  }
  return [lsort -unique $found]
}

# Registers by name and bit, from instance names such as
# u_core/u_spi/req_addr\[0\]$_DFFE_PN0P_.
set bit_flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\\\[(\d+)\\\]\$_[A-Z0-9_]+$} [$inst getName] -> base bit]} {
    dict set bit_flops $base $bit $inst
  }
}

proc bit_flop {base bit} {
  if {![dict exists $::bit_flops $base $bit]} {
    error "ECO: no flop $base\[$bit\]"
  }
  return [dict get $::bit_flops $base $bit]
}

# One-hot state registers. Index 0 resets to 1 and holds the inverted
# state, so it is never taken as a state output here.
proc state_register {base count} {
  set flops [dict get $::bit_flops $base]
  if {[dict size $flops] != $count} {
    error "ECO: $base has [dict size $flops] flops, $count expected"
  }
  return $flops
}

proc only {list what} {
  if {[llength $list] != 1} {
    error "ECO: $what: [llength $list] candidates ($list), exactly one expected"
  }
  return [lindex $list 0]
}

proc find_flop {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [only $found "flop $pattern"]
}

proc state_output {flop state} {
  if {![string match {*$_DFF_PN0_} [$flop getName]]} {
    error "ECO: $state is [$flop getName], which does not hold the state as it is"
  }
  return [[$flop findITerm Q] getNet]
}

# READ ADDRESS
set address_nets {}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend address_nets [[[bit_flop u_core/u_spi/req_addr $bit] findITerm Q] getNet]
}
set address_names [lmap net $address_nets {$net getName}]

proc address_values {address} {
  set values [dict create]
  for {set bit 0} {$bit < 5} {incr bit} {
    dict set values [lindex $::address_names $bit] [expr {($address >> $bit) & 1}]
  }
  return $values
}

# SPARE GROUPS
# Groups are spare_LINE_COLUMN_INDEX with a tie cell spare_LINE_COLUMN_tie.
# A cell is free while every input is on its group's tie net and no output
# is connected.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\d+)_(\d+|tie)$} [$inst getName] -> line column index]} {
    dict lappend groups spare_${line}_$column $inst
  }
}
set used {}

proc group_tie {group} {
  foreach inst [dict get $::groups $group] {
    if {[string match *_tie [$inst getName]]} {
      return [[$inst findITerm L_LO] getNet]
    }
  }
  error "ECO: $group has no tie cell"
}

proc is_free {inst tie} {
  if {$inst in $::used || [string match *_tie [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && $net ne $tie} {
      return 0
    }
  }
  return 1
}

proc free_cells {group master} {
  set tie [group_tie $group]
  return [lmap inst [dict get $::groups $group] {
    expr {[[$inst getMaster] getName] eq $master && [is_free $inst $tie] ? $inst : [continue]}
  }]
}

# The group nearest to point that still has the cells named.
proc nearest_group {point needs} {
  set best ""
  set best_distance inf
  dict for {group cells} $::groups {
    set enough 1
    foreach {master count} $needs {
      if {[llength [free_cells $group $master]] < $count} {
        set enough 0
      }
    }
    if {!$enough} continue
    set gap [distance $point [mean_point [lmap inst $cells {centre $inst}]]]
    if {$gap < $best_distance} {
      set best $group
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "ECO: no spare group has $needs"
  }
  return $best
}

proc take {group master} {
  set inst [lindex [free_cells $group $master] 0]
  lappend ::used $inst
  return $inst
}

# EDITS
# Spare cells and tie nets are dont_touch, so each is released for its
# edit and held again after.
set held {}
set changed [dict create]

proc release {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch false
    lappend ::held $object
  }
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  release $inst
  release $net
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    release $old
    dict set ::changed [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed [$net getName] $net
}

proc new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "ECO: $name exists already, so the database has been changed before"
  }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# WIRES
proc wire_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points [dict create]
  set last {}
  set layer ""
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$code == $odb::dbWireDecoder_JUNCTION} {
      set layer [[$decoder getLayer] getName]
      set last [dict get $points [$decoder getJunctionValue]]
    } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      dict set points [$decoder getJunctionId] $point
      if {[llength $last]} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$code in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      set via [expr {$code == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set layer [expr {$bottom eq $layer ? [[$via getTopLayer] getName] : $bottom}]
      dict set points [$decoder getJunctionId] $last
    }
  }
  return $lengths
}
