set design lilac_gc
set build build/lilac_gc
set threads 8
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# VIEWS
set srams {RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach sram $srams {
  lappend lefs $kit/sg13g2_sram/lef/$sram.lef
}
lappend lefs $kit/sg13g2_io/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef

set libs(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set libs(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach sram $srams {
  lappend libs(slow) $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
  lappend libs(fast) $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
}

# CONSTRAINTS
set sdc(func) constraints/lilac_gc_func.sdc
set sdc(mbist) constraints/lilac_gc_mbist.sdc
set sdc(shift) constraints/lilac_gc_shift.sdc

set_thread_count $threads

proc load_libraries {corners} {
  global libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc open_stage {corners} {
  global build
  load_libraries $corners
  read_db $build/$::env(FLOW_PREVIOUS).odb
}

proc save_stage {} {
  global build
  write_db $build/$::env(FLOW_STAGE).odb
}

# Stops the stage on an endpoint that no clock or path delay reaches, a
# register clock pin without a clock, a loop or a generated clock cut from its
# master. A forwarded clock's own port is no data endpoint, a pin tied to a
# constant (the spare cells) is idle, and scan inputs wait for the chains to
# be stitched.
proc require_constrained {mode} {
  set sources {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend sources [get_full_name $pin]
    }
  }
  set loose {}
  foreach finding [sta::check_timing_cmd 0 0 0 1 1 1 1] {
    foreach name [lrange $finding 1 end] {
      if {$name in $sources} continue
      set pins [get_pins -quiet $name]
      if {[llength $pins]} {
        if {[sta::pin_sim_logic_value $pins] in {0 1}} continue
        if {[regexp {/(SCD|SCE)$} $name] && [[sta::sta_to_db_pin $pins] getNet] eq "NULL"} continue
      } else {
        set pins [get_ports -quiet $name]
      }
      if {[llength $pins] && [llength [find_timing_paths -to $pins -path_delay max]]} continue
      lappend loose "[lindex $finding 0] $name"
    }
  }
  if {[llength $loose]} {
    puts [join $loose \n]
    error "$mode: [llength $loose] unconstrained items"
  }
  puts "$mode: every endpoint constrained"
}
