set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(CRX_SCAN_CHAINS)
set band [expr {40.0 * $dbu}]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 931 "port $name not found" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# a flop whose reset pin is tied (or absent) holds an unknown value after
# reset, and as the last of a chain it would leave scan_out unknown
proc without_reset {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL"} { return 1 }
  set net [$reset getNet]
  if {$net eq "NULL"} { return 1 }
  if {[llength [$net getBTerms]] > 0} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    return [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]
  }
  return 1
}

proc avoid_end {inst} {
  set name [$inst getName]
  foreach pattern $::env(CRX_SCAN_END_AVOID) {
    if {[string match $pattern $name]} { return 1 }
  }
  without_reset $inst
}

# serpentine through bands of the given height, north to south or back
proc serpentine {flops band downward} {
  set keyed {}
  foreach entry $flops {
    lassign $entry inst x y
    set row [expr {int(floor($y / $band))}]
    if {$downward} { set row [expr {-$row}] }
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set total [llength $flops]
if {$total < $chain_count} { utl::error FLW 932 "scan: only $total flops" }

# chains take slices of the core from west to east, each running down its
# western half and back up its eastern half, so that both ends lie north
set by_x [lsort -integer -index 1 $flops]
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [expr {($chain + 1) * $total / $chain_count}]
  set slice [lrange $by_x $first [expr {$last - 1}]]
  set first $last
  set middle [expr {[llength $slice] / 2}]
  set order [concat \
    [serpentine [lrange $slice 0 [expr {$middle - 1}]] $band 1] \
    [lreverse [serpentine [lrange $slice $middle end] $band 1]]]

  # never end on a synchronizer stage or on a flop without a reset
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [avoid_end [lindex $order $end]]} { incr end -1 }
  if {$end < [llength $order] - 1} {
    set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
  }

  # scan_out is tied low in the RTL: free it first
  set out_net [port_net "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { $iterm disconnect }
  }

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      $q connect $previous
    }
  }

  # the last flop reaches the port through a buffer, so that its own loads
  # keep their net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  lassign [[lindex $order end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 933 "scan chain $chain: [llength $order] flops, ends at [[lindex $order end] getName]"
}

# constant drivers left without a load
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(tie|buf_|inv_)} [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $inst ; incr removed }
  }
}
