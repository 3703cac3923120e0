# Worst setup and hold slack of each port group, in ps, written as TSV
set port_groups {
  s_axis {s_axis_*}
  pose   {pose_*}
  strip  {strip_*}
  pix    {pix_*}
  scan   {scan_in* scan_out*}
}

proc write_port_slack {file} {
  global port_groups
  set output [open $file w]
  foreach {group patterns} $port_groups {
    foreach side {max min} {
      set worst ""
      # Path ends last only until the next search, so each is read at once.
      foreach {direction option} {input -from output -to} {
        set ports [get_ports -quiet -filter "direction == $direction" $patterns]
        if {![llength $ports]} continue
        foreach path_end [find_timing_paths $option $ports -path_delay $side -group_path_count 1] {
          set slack [get_property $path_end slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set through [get_full_name [get_property $path_end startpoint]]->[get_full_name [get_property $path_end endpoint]]
          }
        }
      }
      if {$worst eq ""} {
        error "no timed path through the $group ports ($side)"
      }
      puts $output [join [list $group $side [format %.2f $worst] $through] \t]
    }
  }
  close $output
}
