# Lead of each SRAM clock pin over the register mean, from sign-off's layout and parasitics
source $::env(FLOW_DIR)/reports.tcl
set signoff $::env(SIGNOFF_OUT)
set corner $::env(SRAM_TAP_CHECK_CORNER)
set spef $signoff/parasitics/[string toupper $corner].spef

load_timed_layout $signoff/layout/final.odb $spef func $corner

# The lead is held to its tolerance at SS only; the other corners are reported.
set mean [register_mean clk_core $corner]
set lead $::env(SRAM_CLOCK_LEAD)
set tolerance $::env(SRAM_TAP_CHECK_TOLERANCE)
set output [open $::env(SRAM_TAP_CHECK_OUT) w]
puts $output "pin\tarrival_ps\tlead_ps\toff_aim_ps"
set misses 0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isBlock]} continue
  set pin [string map {\\ ""} [$inst getName]]/$::env(SRAM_CLOCK_PIN)
  set arrival [clock_arrival $pin $corner]
  if {$arrival eq ""} {
    error "SRAM taps: no clock arrives at $pin"
  }
  set pin_lead [expr {$mean - $arrival}]
  puts $output [format "%s\t%.1f\t%.1f\t%+.1f" $pin $arrival $pin_lead [expr {$pin_lead - $lead}]]
  incr count
  if {$corner eq "ss" && abs($pin_lead - $lead) > $tolerance} {
    incr misses
  }
}
close $output
if {$count == 0} {
  error "SRAM taps: no macro in $signoff/layout/final.odb"
}
puts [format "SRAM taps: %d clock pins, register mean %.1f ps at %s, %d more than %s ps off the %s ps lead at ss" \
        $count $mean $corner $misses $tolerance $lead]
if {$misses} {
  exit 1
}
