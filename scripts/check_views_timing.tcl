# Port slack through the Liberty and LEF views, against the flat layout
source scripts/views_port_slack.tcl

set liberty $::env(CHECK_LIBERTY)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set tolerance $::env(CHECK_TOLERANCE_PS)

# Wrapper
# A one-instance netlist of the block, with the view's pins as its ports.
set input [open $liberty]
set text [read $input]
close $input
set widths {}
set directions {}
foreach {- name direction} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : (\w+)} $text] {
  set bit -1
  regexp {^(\w+)\[(\d+)\]$} $name -> name bit
  dict set directions $name $direction
  if {![dict exists $widths $name] || [dict get $widths $name] < $bit} {
    dict set widths $name $bit
  }
}
if {![regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell]} {
  error "$liberty: no cell"
}
set wrapper $::env(CHECK_WORK)/wrapper_$corner.v
set output [open $wrapper w]
puts $output "module wrapper ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
  set msb [dict get $widths $name]
  puts $output "  $direction [expr {$msb >= 0 ? "\[$msb:0\] " : ""}]$name;"
}
puts $output "  $cell block ([join [lmap name [dict keys $directions] {string cat . $name ( $name )}] {, }]);"
puts $output "endmodule"
close $output

# The corner's cells stay loaded for the driving cell of the inputs.
read_lef $::env(TECH_LEF)
read_lef $::env(CHECK_LEF)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_liberty $liberty
read_verilog $wrapper
link_design wrapper

# Hand-off constraints at this corner
set ::SIGNOFF_CORNER $corner
read_sdc $::env(CHECK_SDC)

set view_slack $::env(CHECK_WORK)/view_${mode}_$corner.tsv
write_port_slack $view_slack

# Comparison
proc read_slack {file} {
  set input [open $file]
  set found {}
  foreach line [split [string trim [read $input]] \n] {
    lassign [split $line \t] group side slack
    dict set found $group $side $slack
  }
  close $input
  return $found
}
set flat [read_slack $::env(CHECK_FLAT_SLACK)]
set view [read_slack $view_slack]
set misses 0
puts [format "Views: %-5s %-6s %-6s %-5s %9s %9s %7s" mode corner group check flat view gap]
foreach {group patterns} $port_groups {
  foreach side {max min} check {setup hold} {
    if {![dict exists $flat $group $side] || ![dict exists $view $group $side]} {
      error "no $check slack of the $group ports in both the flat and the view timing"
    }
    set flat_slack [dict get $flat $group $side]
    set view_slack [dict get $view $group $side]
    set gap [expr {$view_slack - $flat_slack}]
    set verdict ok
    if {abs($gap) > $tolerance} {
      set verdict MISS
      incr misses
    }
    puts [format "Views: %-5s %-6s %-6s %-5s %9.2f %9.2f %7.2f %s" $mode $corner $group $check $flat_slack $view_slack $gap $verdict]
  }
}
if {$misses} {
  puts "Views: $misses checks of the port groups differ from the flat layout by more than $tolerance ps in $mode at $corner"
  exit 1
}
puts "Views: every port group within $tolerance ps of the flat layout in $mode at $corner"
