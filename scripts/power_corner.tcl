# The released chip unless POWER_FINAL, POWER_SIGNOFF and POWER_OUT name
# an ECO chip's final folder, sign-off run and report folder.
set design lilac_gc
set final build/lilac_gc/final
set signoff_out build/signoff/$design
set out build/power_corner
if {[info exists ::env(POWER_FINAL)]} {
  set final $::env(POWER_FINAL)
  set signoff_out $::env(POWER_SIGNOFF)
  set out $::env(POWER_OUT)
}
file mkdir $out
set_thread_count 4

# LIBRARIES
# POWER_CORNER is a sign-off corner name, which also names its SPEF. The
# kit's fast SRAM views are characterized at -55 C.
set corner $::env(POWER_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set io(slow_1p08V_125C) sg13g2_io_slow_1p08V_3p0V_125C
set io(typ_1p20V_25C) sg13g2_io_typ_1p2V_3p3V_25C
set io(fast_1p32V_m40C) sg13g2_io_fast_1p32V_3p6V_m40C
set sram_corner(slow_1p08V_125C) slow_1p08V_125C
set sram_corner(typ_1p20V_25C) typ_1p20V_25C
set sram_corner(fast_1p32V_m40C) fast_1p32V_m55C
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_io/lib/$io($corner).lib
foreach sram {RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib
}

# FINISHED CHIP
read_db $final/$design.odb

# The tree builder escapes the slashes in the names of the buffers under a
# gated clock, and the sign-off SPEF spells them plain. They are renamed in
# memory so that their parasitics and activity are found.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

# PARASITICS
set spef $signoff_out/parasitics/$corner.spef
if {[info exists ::env(POWER_SPEF)]} {
  set spef $::env(POWER_SPEF)
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
report_parasitic_annotation -report_unannotated > $out/annotation_$corner.txt

# A driver may lack parasitics only where its net has no wire and reaches
# nothing but pad cells and bond pads (ports, spare outputs, clock tree dummy
# loads, unused outputs).
set annotation [read [open $out/annotation_$corner.txt]]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "$corner: no count in the annotation report"
}
if {$partial} {
  error "$corner: $partial drivers partially annotated"
}
set names {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name ne "" && ![string match Found* $name]} {
    lappend names $name
  }
}
if {[llength $names] != $unannotated} {
  error "$corner: $unannotated unannotated drivers counted, [llength $names] listed"
}
set lacking {}
foreach name $names {
  set ports [get_ports -quiet $name]
  if {[llength $ports]} {
    set net [[$block findBTerm $name] getNet]
  } else {
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  }
  if {$net eq "NULL"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(PAD|COVER)} [[[$iterm getInst] getMaster] getType]]} {
      incr loads [expr {[$iterm getIoType] ne "OUTPUT"}]
    }
  }
  if {[$net getWire] ne "NULL" || $loads} {
    lappend lacking $name
  }
}
puts "PARASITICS $corner: [llength $lacking] loaded nets without parasitics"
if {[llength $lacking]} {
  puts [join [lrange $lacking 0 19] \n]
  error "$corner: loaded nets without parasitics"
}

# BOARD
set_input_transition 2.0 [all_inputs]
set_load 10.0 [all_outputs]
set_load 8.0 [get_ports spi_miso]

# ACTIVITY
# Toggle counts of the bench's workload run on the final netlist, taken over
# the peak window (canceller, correlator and adapter all running) by the
# sign-off run. A pin without one would take the tool's default activity.
set activity $signoff_out/activity/activity.tcl
if {[info exists ::env(POWER_ACTIVITY)]} {
  set activity $::env(POWER_ACTIVITY)
}
namespace eval ::so {}
source $activity

# The timer drops the activity given to an SRAM output and to what it
# drives through buffers, because the kit's Liberty makes A_CLK to A_DOUT an
# edge arc. Those read-data nets are counted and left at zero switching, and
# any other pin without activity stops the run.
proc sram_read_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [string match A_DOUT* [[$iterm getMTerm] getName]]} {
      return 1
    }
    if {[string match sg13g2_buf_* [$master getName]]} {
      return [sram_read_net [[[$iterm getInst] findITerm A] getNet]]
    }
  }
  return 0
}

set pins 0
set sram_pins 0
set missing {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} continue
    if {[sram_read_net [[sta::sta_to_db_pin $pin] getNet]]} {
      incr sram_pins
    } else {
      lappend missing [get_full_name $pin]
    }
  }
}
puts "ACTIVITY $corner: $pins pins, $sram_pins on SRAM read-data nets without activity, [llength $missing] others without"
if {[llength $missing]} {
  puts [join [lrange $missing 0 19] \n]
  error "$corner: pins without activity"
}

# POWER
report_power -digits 4 > $out/power_$corner.rpt
report_power -digits 6 -format json > $out/power_$corner.json
puts [read [open $out/power_$corner.rpt]]
