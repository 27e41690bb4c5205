# Clock buffer sizing for the clock tree stage (implementation plan, Die B
# revision 2). The tree builder gives every level its characterization
# buffer, sg13g2_buf_16, whose internal power is about five times that of a
# sg13g2_buf_2, while most of them drive eight registers close by. Each tree
# buffer takes the smallest size whose output slew stays under
# clock_size_slew, from the leaves up, so that each buffer is judged with
# the sizes of its loads already set. Delay chain cells keep their size.

proc clock_buffer_slew {inst} {
  set worst 0.0
  set output [sta::find_pin "[$inst getName]/X"]
  foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
    if {[get_property $pin direction] ne "input"} continue
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc clock_buffer_height {inst heights} {
  upvar $heights height
  set name [$inst getName]
  if {[info exists height($name)]} {
    return $height($name)
  }
  set value 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[regexp {^(clkbuf|clkfan)_} [$load getName]]} {
      set value [expr {max($value, [clock_buffer_height $load height] + 1)}]
    }
  }
  set height($name) $value
  return $value
}

proc size_clock_buffers {masters slew_limit top_height} {
  set db [ord::get_db]
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clkbuf|clkfan)_} [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  array set height {}
  set ordered {}
  foreach inst $buffers {
    set level [clock_buffer_height $inst height]
    if {$level <= $top_height} {
      lappend ordered [list $level $inst]
    }
  }
  set ordered [lsort -integer -index 0 $ordered]

  # Leaves first, then each level above them
  set sizes [dict create]
  foreach entry $ordered {
    set inst [lindex $entry 1]
    set original [[$inst getMaster] getName]
    foreach master $masters {
      $inst swapMaster [$db findMaster $master]
      if {[clock_buffer_slew $inst] <= $slew_limit || $master eq $original} break
    }
    dict incr sizes "[lindex $entry 0] [[$inst getMaster] getName]"
  }

  # Smaller loads above change the input slew below, so the leaves are
  # judged once more and any buffer over the limit goes up one size.
  set raised 0
  foreach entry $ordered {
    set inst [lindex $entry 1]
    while {[clock_buffer_slew $inst] > $slew_limit} {
      set index [lsearch -exact $masters [[$inst getMaster] getName]]
      if {$index < 0 || $index == [llength $masters] - 1} break
      $inst swapMaster [$db findMaster [lindex $masters [expr {$index + 1}]]]
      incr raised
    }
  }
  dict for {key count} $sizes {
    puts "CLOCK SIZE height [lindex $key 0]: $count [lindex $key 1]"
  }
  puts "CLOCK SIZE [llength $ordered] of [llength $buffers] tree buffers sized, $raised raised again"
}
