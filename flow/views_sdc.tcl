# Hand-off constraints of one mode, written from its sign-off constraints
#
# Run as: tclsh flow/views_sdc.tcl SOURCE.sdc TARGET.sdc HEADER ARRIVAL.tsv...
lassign $argv source_file target_file header
set arrival_files [lrange $argv 3 end]

set input [open $source_file]
set source_lines [split [read $input] \n]
close $input

# Clock arrival at the registers, by corner
set arrival {}
foreach file $arrival_files {
  if {![regexp {_([a-z]+)\.tsv$} $file -> corner]} {
    error "$file: no corner in the name"
  }
  set input [open $file]
  foreach line [split [string trim [read $input]] \n] {
    lassign [split $line \t] clock mean early late
    dict set arrival $corner $clock [list $early $late]
  }
  close $input
}
if {![dict size $arrival]} {
  error "no clock arrival given"
}

# Recording interpreter
# The sign-off constraints run in a child interpreter whose constraint
# commands only record their words and line. Object queries return their own
# text, so each command can be written out again as it was called.
set recorded {}
set clocks {}
set uncertainties {}
proc record {command frame words} {
  global recorded
  set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
  lappend recorded [list $command $line $words]
}
proc remember_clock {words} {
  global clocks
  set name [lindex $words [expr {[lsearch -exact $words -name] + 1}]]
  dict set clocks $name $words
}
proc remember_uncertainty {words} {
  global uncertainties
  regexp {get_clocks (\S+)\]} [lindex $words end] -> clock
  dict lappend uncertainties $clock [lrange $words 0 end-1]
}

set child [interp create]
interp alias $child record {} record
interp alias $child remember_clock {} remember_clock
interp alias $child remember_uncertainty {} remember_uncertainty
interp eval $child {
  foreach command {set_case_analysis set_load set_max_delay set_min_delay set_false_path set_multicycle_path
                   set_clock_groups} {
    proc $command {args} [format {record %s [info frame -1] $args} $command]
  }

  # Budgets go to the late register clock for setup and the early one for
  # hold. Each adds to the other's delay on the same port.
  proc port_delay {command frame words} {
    set at [lsearch -exact $words -clock]
    set clock [lindex $words $at+1]
    if {[string match *_registers $clock]} {
      set side [expr {"-min" in $words ? "early" : "late"}]
      lset words $at+1 [string map [list _registers _$side] $clock]
      if {"-add_delay" ni $words} {
        set words [linsert $words end-1 -add_delay]
      }
    }
    record $command $frame $words
  }
  proc set_input_delay {args} {
    port_delay set_input_delay [info frame -1] $args
  }
  proc set_output_delay {args} {
    port_delay set_output_delay [info frame -1] $args
  }
  proc create_clock {args} {
    remember_clock $args
    record create_clock [info frame -1] $args
  }
  proc set_clock_uncertainty {args} {
    remember_uncertainty $args
    record set_clock_uncertainty [info frame -1] $args
  }
  proc set_driving_cell {args} {
    record set_driving_cell [info frame -1] [string map {{[all_inputs]} {[all_inputs -no_clocks]}} $args]
  }
  proc at_mean_arrival {clock} {
    record budget [info frame -1] $clock
    return [list -clock ${clock}_registers]
  }
  proc render {query words} {
    set patterns [lindex $words end]
    if {[llength $patterns] > 1} {
      lset words end "{[join $patterns]}"
    }
    return "\[[join [concat $query $words]]\]"
  }
  foreach query {get_ports get_clocks get_pins get_cells get_lib_cells all_inputs all_outputs all_clocks} {
    proc $query {args} [format {render %s $args} $query]
  }
  rename source source_file
  foreach ignored {source set_propagated_clock set_timing_derate group_path} {
    proc $ignored {args} {}
  }
}
interp eval $child [list source_file $source_file]
interp delete $child

# Comment block directly above a line of the source
proc comments_above {line} {
  global source_lines
  set first $line
  while {$first > 1 && [string match "#*" [string trim [lindex $source_lines [expr {$first - 2}]]]]} {
    incr first -1
  }
  return [list $first [lrange $source_lines [expr {$first - 1}] [expr {$line - 2}]]]
}

# Port budget clocks
proc budget_clocks {output} {
  global arrival clocks uncertainties
  set names [dict keys $clocks]
  puts $output ""
  puts $output "# Derates"
  puts $output "# The views carry the block's own on-chip variation, so no derate is set here."
  puts $output ""
  puts $output "# Propagated clocks"
  puts $output "# The views' arcs count from the clock pins, where the top's clock tree ends."
  puts $output "set_propagated_clock \[get_clocks [list $names]\]"
  puts $output ""
  puts $output "# Register clocks"
  puts $output "# Port budgets count from the mean clock arrival at the block's registers."
  puts $output "# Sign-off takes the late arrival of the register nearest that mean for every"
  puts $output "# setup check and its early arrival for every hold check, so each domain has"
  puts $output "# two virtual clocks (ps, measured on the signed-off layout in this mode, in"
  puts $output "# the session that wrote the mode's Liberty view at that corner). SIGNOFF_CORNER"
  puts $output "# chooses the corner, and SS is taken when it is unset."
  puts $output "set corner ss"
  puts $output "if {\[info exists ::SIGNOFF_CORNER\]} {"
  puts $output "  set corner \[string tolower \$::SIGNOFF_CORNER\]"
  puts $output "}"
  puts $output "set register_arrival \[dict get {"
  dict for {corner values} $arrival {
    puts $output "  $corner {$values}"
  }
  puts $output "} \$corner\]"
  foreach name $names {
    set words [dict get $clocks $name]
    set at [lsearch -exact $words -name]
    foreach side {early late} index {0 1} {
      set virtual ${name}_$side
      puts $output "create_clock [lreplace [lrange $words 0 end-1] $at+1 $at+1 $virtual]"
      if {[dict exists $uncertainties $name]} {
        foreach uncertainty [dict get $uncertainties $name] {
          puts $output "set_clock_uncertainty [join $uncertainty] \[get_clocks $virtual\]"
        }
      }
      puts $output "set_clock_latency -source \[lindex \[dict get \$register_arrival $name\] $index\] \[get_clocks $virtual\]"
    }
  }
}

# Hand-off constraints
set output [open $target_file w]
puts $output "# $header"
puts $output "# Hand-off constraints of tarakihi_olc, from $source_file with clk_core at $::env(CLK_CORE_PERIOD) ps"
set written {}
set clocks_written 0
foreach entry $recorded {
  lassign $entry command line words
  if {$command eq "budget" && !$clocks_written} {
    budget_clocks $output
    set clocks_written 1
  }
  lassign [comments_above $line] first comments
  if {[llength $comments] && $first ni $written} {
    lappend written $first
    puts $output ""
    foreach comment $comments {
      puts $output $comment
    }
  }
  if {$command eq "set_driving_cell"} {
    puts $output "# The clock ports have no driving cell, because the views' clock arcs begin at the pins."
  }
  if {$command ne "budget"} {
    puts $output [join [concat $command $words]]
  }
}
if {!$clocks_written} {
  budget_clocks $output
}
close $output
