# SRAM clock taps: the tap and feed buffers of each macro's clock pin

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# Each macro clock pin with its tap buffer and the buffers that feed its
# clock gate, the tree's side first
proc sram_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} continue
    set pin [$inst findITerm $::env(SRAM_CLOCK_PIN)]
    set tap [driver_of [$pin getNet]]
    set gate [driver_of [[$tap findITerm A] getNet]]
    set feeds {}
    set driver [driver_of [[$gate findITerm CLK] getNet]]
    while {[string match sram_clock_feed* [$driver getName]] || [string match sram_clock_delay* [$driver getName]]} {
      set feeds [linsert $feeds 0 $driver]
      set driver [driver_of [[$driver findITerm A] getNet]]
    }
    if {![string match sram_clock_tap* [$tap getName]] || ![llength $feeds]} {
      error "Clock: [$inst getName] has no tap and feed buffer"
    }
    lappend taps [string map {\\ ""} [$inst getName]]/$::env(SRAM_CLOCK_PIN) $tap $gate $feeds
  }
  return $taps
}

# Farthest that a pin lands from the lead at SS, in ps
proc sram_tap_error {} {
  set mean [register_mean clk_core ss]
  set worst 0.0
  foreach {pin tap gate feeds} [sram_taps] {
    set worst [expr {max($worst, abs($mean - [clock_arrival $pin ss] - $::env(SRAM_CLOCK_LEAD)))}]
  }
  return $worst
}

# Trim of the taps
# The buffers of each tap take the cells of SRAM_TAP_TRIM_CELLS that bring its
# pin closest to SRAM_CLOCK_LEAD ahead of the register mean at SS, with the
# parasitics loaded. A cell that would break the clock slew limit of
# SRAM_TAP_MAX_SLEW at the gate or the pin is passed over. A pin that still
# switches too early gets another buffer ahead of its gate, up to
# SRAM_TAP_DELAYS of them, since the feed net itself comes too early.
proc trim_sram_taps {stage} {
  set db [ord::get_db]
  set mean [register_mean clk_core ss]
  set target [expr {$mean - $::env(SRAM_CLOCK_LEAD)}]
  set worst 0.0
  set changed 0
  foreach {pin tap gate feeds} [sram_taps] {
    set gate_name [string map {\\ ""} [$gate getName]]
    set start [lmap buffer [concat $feeds [list $tap]] {[$buffer getMaster] getName}]
    set delays 0
    # Where the feed wire already gives a slew over the limit, the slew that
    # it gives (and 1 ps for rounding) bounds the choice instead.
    set pin_slew [expr {max($::env(SRAM_TAP_MAX_SLEW), [clock_slew $pin ss] + 1.0)}]
    set gate_slew [expr {max($::env(SRAM_TAP_MAX_SLEW), [clock_slew $gate_name/CLK ss] + 1.0)}]
    # The taps are kept from repair, not from this trim.
    foreach inst [concat $feeds [list $tap $gate]] {
      $inst setDoNotTouch 0
    }
    while 1 {
      set buffers [concat $feeds [list $tap]]
      for {set round 0} {$round < 2} {incr round} {
        foreach buffer $buffers {
          set best [$buffer getMaster]
          set best_error 1e9
          # Added buffers stay small, so that no spot near a gate draws much current.
          set cells $::env(SRAM_TAP_TRIM_CELLS)
          if {[string match sram_clock_delay* [$buffer getName]]} {
            set cells [lsearch -all -inline -regexp $cells {^BUFx[234]_}]
          }
          foreach cell $cells {
            $buffer swapMaster [$db findMaster $cell]
            if {[clock_slew $pin ss] > $pin_slew || [clock_slew $gate_name/CLK ss] > $gate_slew} continue
            set error [expr {[clock_arrival $pin ss] - $target}]
            if {abs($error) < abs($best_error)} {
              set best [$db findMaster $cell]
              set best_error $error
            }
          }
          $buffer swapMaster $best
        }
        if {abs([clock_arrival $pin ss] - $target) < 1.0} break
      }
      set error [expr {[clock_arrival $pin ss] - $target}]
      if {$error > -$::env(SRAM_TAP_TOLERANCE) || $delays >= $::env(SRAM_TAP_DELAYS)} break
      set delay [insert_buffer -buffer_cell $::env(SRAM_TAP_BUFFER) -load_pins [list $gate_name/CLK] \
                   -location [lmap value [$gate getLocation] {expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}}] \
                   -buffer_name sram_clock_delay -net_name sram_clock]
      lappend feeds [[ord::get_db_block] findInst [get_full_name $delay]]
      incr delays
      incr changed
    }
    foreach inst [concat $feeds [list $tap $gate]] {
      $inst setDoNotTouch 1
    }
    set lead [expr {$mean - [clock_arrival $pin ss]}]
    set worst [expr {max($worst, abs($lead - $::env(SRAM_CLOCK_LEAD)))}]
    set end [lmap buffer [concat $feeds [list $tap]] {[$buffer getMaster] getName}]
    if {$end ne $start} {
      incr changed
    }
    puts [format "Clock: %s %s %.1f ps ahead of the register mean at ss, buffers %s (were %s)" $stage $pin $lead [join $end] [join $start]]
  }
  puts [format "Clock: %s trimmed SRAM taps, the farthest %.1f ps from the %s ps lead" $stage $worst $::env(SRAM_CLOCK_LEAD)]
}
