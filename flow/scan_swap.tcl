# Scan flops and clock gates on scan_en
source $::env(FLOW_DIR)/load.tcl
load_stage 2_2_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Both cells store D and drive QN, so the function is kept while scan_en is low.
# SI stays open until the chains are stitched by location after global placement.
# Synthesis sized each flop as a DFFHQN, whose output is quicker than its scan
# twin's at the same drive: in run 006 the compositor loop's worst launch was
# an SDFHx1 whose QN drove nine loads at 151 ps of slew. So a flop whose QN
# drives more than each fanout of SCAN_DRIVE_FANOUT gets at least the next
# drive: with "4 8", five to eight loads take x2 and more take x3.
set swapped 0
set stronger 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $name -> drive suffix]} continue

  set least [scan_drive $inst]
  if {$least > $drive} {
    set drive $least
    incr stronger
  }
  set twin [$db findMaster SDFHx${drive}_$suffix]
  if {$twin eq "NULL"} {
    error "Scan: no twin for $name"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    puts "Scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    incr left
  }
}
puts "Scan: $swapped flops swapped, $stronger of them to a stronger drive for their fanout, $left sequential cells left without scan"
if {$left > 0} {
  error "Scan: sequential cells without a scan twin"
}

# Clock gate test enables
# Synthesis ties SE of the clock gates that it infers low. Each is moved to
# scan_en, or the flops behind a closed gate would not shift.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} continue
  set tied 1
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tied 0
      }
    }
  }
  if {!$tied} {
    error "Scan: test enable of clock gate [$inst getName] is driven by logic"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr joined
}
puts "Scan: $joined clock gate test enables moved to scan_en"

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
  }
}

# Cell area of the scan netlist, the figure behind CORE_CELL_AREA
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $::env(TAP_CELL)} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Scan: standard cell area %.0f um2, and %.0f um2 of taps" $cell_area $tap_area]

global_connect
save_stage 2_3_scan_swap
