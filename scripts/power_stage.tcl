# Peak-workload power of a stage database at typical, with the activity of a
# sign-off run. POWER_DB names the database, POWER_ACTIVITY the sign-off
# run's activity.tcl and POWER_OUT the folder for the report, the instance
# table and the netlist. POWER_SPEF gives extracted parasitics; without it
# the wires are estimated from placement.
set out $::env(POWER_OUT)
file mkdir $out
set_thread_count 4

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach sram {RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
read_db $::env(POWER_DB)

# The tree builder escapes the slashes in the names of the buffers under a
# gated clock, and the activity spells them plain.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

# CONSTRAINTS AND BOARD
set ::clock_tree_built 1
read_sdc constraints/lilac_gc_func.sdc
set_propagated_clock [all_clocks]
set_input_transition 2.0 [all_inputs]
set_load 10.0 [all_outputs]
set_load 8.0 [get_ports spi_miso]

# PARASITICS
if {[info exists ::env(POWER_SPEF)]} {
  read_spef $::env(POWER_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# ACTIVITY
# Clock tree cells are numbered anew in every build, so a name from the
# sign-off run can belong to another branch. They, and any buffer that the
# run did not have, take the activity of the gate or pad above them, traced
# up through buffers and inverters. Without it the timer would give every
# clock-network pin the clock's full rate, gated or not.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
proc tree_cell {inst} {
  return [regexp {^(clkbuf|clkdly|clkfan)_} [$inst getName]]
}
proc user_activity {pin} {
  set activity [get_property $pin activity]
  return [expr {[lindex $activity 2] eq "user" ? [lrange $activity 0 1] : ""}]
}
proc driver_activity {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 60} {
    return ""
  }
  set key [$net getName]
  if {[info exists ::net_activity($key)]} {
    return $::net_activity($key)
  }
  set ::net_activity($key) [net_activity $net $depth]
  return $::net_activity($key)
}
proc net_activity {net depth} {
  foreach candidate [$net getITerms] {
    if {![$candidate isOutputSignal]} continue
    set driver [$candidate getInst]
    if {![tree_cell $driver]} {
      set pin [get_pins -quiet [$driver getName]/[[$candidate getMTerm] getName]]
      if {$pin ne ""} {
        set activity [user_activity $pin]
        if {$activity ne ""} {
          return $activity
        }
      }
    }
    set input [$driver findITerm A]
    if {$input ne "NULL" && [regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
      return [driver_activity $input [expr {$depth + 1}]]
    }
  }
  return ""
}
# Every activity is read before any is set, because each setting makes the
# timer propagate activity again at the next read.
set copies {}
set missing {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
  set pin [get_pins -quiet [$inst getName]/A]
  if {$pin eq "" || (![tree_cell $inst] && [user_activity $pin] ne "")} continue
  set activity [driver_activity [$inst findITerm A] 0]
  if {$activity eq ""} {
    lappend missing [$inst getName]
  } else {
    lappend copies $inst $activity
  }
}
set copied [expr {[llength $copies] / 2}]
foreach {inst activity} $copies {
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    if {![$pin is_pwr_gnd]} {
      sta::set_power_pin_activity $pin {*}$activity
    }
  }
}
puts "ACTIVITY $copied buffers took their driver's activity, [llength $missing] found none"
if {[llength $missing]} {
  puts [join [lrange $missing 0 19] \n]
}

# POWER
report_power -digits 4 > $out/power.rpt
puts [read [open $out/power.rpt]]
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
write_verilog $out/lilac_gc.v
