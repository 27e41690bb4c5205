# Clock branch procedures shared by the clock tree stage, which builds the
# delay chains on placement estimates, and the clock trim stage, which sets
# their length again on the routed and extracted chip (implementation plan,
# Clock tree).

proc clock_arrival {pin} {
  set times {}
  foreach edge {rise fall} {
    set time [get_property $pin arrival_max_$edge]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [tcl::mathfunc::min {*}$times]
}

proc mean_arrival {pins} {
  set times [lmap pin $pins {clock_arrival $pin}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# The branch input of a register is the clock pin of its gate, or, for an
# ungated register, the input of the topmost tree buffer below the pad. A
# delay chain of an earlier round counts as part of the trunk.
proc branch_input {iterm} {
  set input $iterm
  while {1} {
    set driver ""
    foreach candidate [[$input getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      error "clock pin [[$iterm getInst] getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_IOPad* $master] || [string match clkdly_* [$driver getName]]} {
      return $input
    }
    if {[string match *gcp* $master]} {
      # Die B puts a gated branch's chain below its gate, on the input of
      # the one buffer that the gate drives, so that the chain stops with
      # the gate's clock.
      if {[info exists ::clock_balance_below_gate] && [string match sg13g2_buf_* [[[$input getInst] getMaster] getName]]} {
        set loads [lmap candidate [[$input getNet] getITerms] {expr {[$candidate isInputSignal] ? $candidate : [continue]}}]
        if {[llength $loads] == 1} {
          return $input
        }
      }
      return [$driver findITerm CLK]
    }
    set input [$driver findITerm A]
  }
}

# Puts count delay cells in series in front of a branch input, placed at the
# input's cell or at a given location in database units, for the placer to
# make legal.
proc insert_delay {iterm count name cell_master {location {}}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell_master]
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [$box yMin]
  if {[llength $location]} {
    lassign $location x y
  }
  set net [$iterm getNet]
  for {set stage 0} {$stage < $count} {incr stage} {
    set cell [odb::dbInst_create $block $master "clkdly_${name}_$stage"]
    set output [odb::dbNet_create $block "clkdly_${name}_${stage}_net"]
    $output setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $output
    $cell setLocation [expr {$x + $stage * [$master getWidth]}] $y
    $cell setPlacementStatus PLACED
    set net $output
  }
  $iterm disconnect
  $iterm connect $net
}

# Takes the last cells of a branch's chain out again, for a branch that a
# round took past the target.
proc remove_delay {iterm count} {
  set block [ord::get_db_block]
  for {set stage 0} {$stage < $count} {incr stage} {
    set net [$iterm getNet]
    set cell ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set cell [$candidate getInst]
      }
    }
    if {$cell eq "" || ![string match clkdly_* [$cell getName]] || [llength [$net getITerms]] != 2} {
      return $stage
    }
    set input [[$cell findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    $iterm connect $input
  }
  return $count
}

# Number of delay cells in series directly above a branch input.
proc chain_length {iterm} {
  set count 0
  set net [$iterm getNet]
  while {1} {
    set cell ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set cell [$candidate getInst]
      }
    }
    if {$cell eq "" || ![string match clkdly_* [$cell getName]]} {
      return $count
    }
    incr count
    set net [[$cell findITerm A] getNet]
  }
}

# Register clock pins of clk_core by branch input, SRAM pins left out.
proc register_branches {} {
  set branches [dict create]
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    dict lappend branches [branch_input $iterm] $pin
  }
  return $branches
}

proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/A_CLK] [get_pins [$inst getName]/A_BIST_CLK]
    }
  }
  return $pins
}
