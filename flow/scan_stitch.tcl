# Scan chains by location, ordered again along the clock tree in cts.tcl
source $::env(FLOW_DIR)/load.tcl
load_stage 3_1_place_gp

set db [ord::get_db]
set block [ord::get_db_block]

# Clock root of a net, traced back through buffers, inverters and clock gates
proc clock_root {net} {
  global root_of
  if {[info exists root_of($net)]} {
    return $root_of($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set root [clock_root [[$driver findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set root [clock_root [[$driver findITerm A] getNet]]
      }
    }
  }
  set root_of($net) $root
  return $root
}

# Flops by domain
set flops(clk_core) {}
set flops(clk_fab) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![info exists flops($root)]} {
    error "Scan: [$inst getName] is clocked from '$root'"
  }
  lappend flops($root) $inst
}

# A synchronizer's first stage may sample an asynchronous value, so it must
# never drive a scan output.
proc is_sync_first_stage {inst} {
  regexp {stage_q\\?\[0\\?\]} [$inst getName]
}

proc inst_y {inst} { lindex [$inst getLocation] 1 }
proc inst_x {inst} { lindex [$inst getLocation] 0 }

# Chains
# A domain's flops are cut into bands of equal count from south to north, and
# each band is one chain ordered from west to east. The bands stay, and the
# order within each is redone once the clock tree stands.
set chains {}
foreach {domain count} [list clk_core $::env(SCAN_CHAINS_CORE) clk_fab $::env(SCAN_CHAINS_FAB)] {
  set total [llength $flops($domain)]
  set length [expr {int(ceil(double($total) / $count))}]
  if {$length > $::env(SCAN_MAX_LENGTH)} {
    error "Scan: $total flops on $domain need chains of $length, over the limit of $::env(SCAN_MAX_LENGTH)"
  }
  set by_y [lsort -command {apply {{a b} {expr {[inst_y $a] - [inst_y $b]}}}} $flops($domain)]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {($band * $total) / $count}]
    set last [expr {(($band + 1) * $total) / $count - 1}]
    set chain [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} [lrange $by_y $first $last]]
    if {[is_sync_first_stage [lindex $chain end]]} {
      for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
        if {![is_sync_first_stage [lindex $chain $i]]} break
      }
      set tail [lindex $chain end]
      set chain [lreplace $chain end end [lindex $chain $i]]
      set chain [lreplace $chain $i $i $tail]
    }
    set y_sum 0
    foreach inst $chain {
      incr y_sum [inst_y $inst]
    }
    lappend chains [list [expr {$y_sum / [llength $chain]}] $domain $chain]
  }
}

# Scan ports
# Chains 0 to SCAN_CHAINS_CORE-1 are on clk_core and the rest on clk_fab, as the
# constraints time them. Within a domain the chain index rises from south to north,
# and the pins are placed again below to meet their chains.
proc scan_port {name index} {
  set bterm [[ord::get_db_block] findBTerm "$name\[$index\]"]
  if {$bterm eq "NULL"} {
    error "Scan: no port $name\[$index\]"
  }
  return $bterm
}

set stitched {}
set index 0
foreach domain {clk_core clk_fab} {
  foreach chain [lsort -integer -index 0 [lsearch -all -inline -index 1 $chains $domain]] {
    lappend stitched [list $chain [scan_port scan_in $index] [scan_port scan_out $index]]
    incr index
  }
}
if {$index != [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]} {
  error "Scan: $index chains for a different number of scan inputs"
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
set report [open $::env(REPORT_DIR)/scan_chains.rpt w]
puts $report [format "%-12s %-12s %-9s %6s  %s" scan_in scan_out domain flops "last flop"]
foreach entry $stitched {
  lassign $entry chain scan_input scan_output
  lassign $chain y domain members

  set previous [$scan_input getNet]
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties each scan output low through a buffer or a tie cell. Its
  # driver is cut off, and a buffer from the chain's last QN takes its place.
  # The buffer starts on the last flop, so that the pins below are placed
  # against the chain's end and not the die origin.
  set port_net [$scan_output getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  regexp {\[(\d+)\]} [$scan_output getName] -> index
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[[lindex $members end] getLocation]
  $buffer setPlacementStatus PLACED

  puts $report [format "%-12s %-12s %-9s %6d  %s" [$scan_input getName] [$scan_output getName] \
    $domain [llength $members] [[lindex $members end] getName]]
}
close $report

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set used 1
      }
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

puts "Scan: [llength $chains] chains stitched, report in $::env(REPORT_DIR)/scan_chains.rpt"
global_connect

source $::env(FLOW_DIR)/io_place.tcl
save_stage 3_2_scan_stitch
