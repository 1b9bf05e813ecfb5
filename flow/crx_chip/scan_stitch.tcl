set block [ord::get_db_block]
set db [ord::get_db]

# the core-side pin of a port's pad
proc pad_pin {port pin} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} { return [$pad findITerm $pin] }
  }
  utl::error FLW 981 "no pad on port $port"
}

proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The clock of a flop while the chains shift: the clock pad it comes from and
# whether it arrives inverted. The test muxes then pass core_clk, and every
# root gate passes its clock.
proc shift_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  set domain ""
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { utl::error FLW 982 "clock of [$inst getName] has no driver" }
    set master [[$driver getMaster] getName]
    switch -glob $master {
      sg13g2_IOPadIn {
        set port [[lindex [[[$driver findITerm pad] getNet] getBTerms] 0] getName]
        return [concat [list $port [expr {$inverted % 2 ? "fall" : "rise"}]] $domain]
      }
      sg13g2_inv_* { incr inverted ; set net [[$driver findITerm A] getNet] }
      sg13g2_buf_* { set net [[$driver findITerm A] getNet] }
      sg13g2_slgcp_* { set net [[$driver findITerm CLK] getNet] }
      sg13g2_mux2_* { set domain host ; set net [[$driver findITerm A1] getNet] }
      default { utl::error FLW 983 "clock of [$inst getName] passes $master" }
    }
  }
  utl::error FLW 984 "clock of [$inst getName] is too deep"
}

set segments {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  dict lappend segments [shift_clock $inst] $inst
}
dict for {key insts} $segments { utl::info FLW 985 "scan: [llength $insts] flops on $key" }

# nearest neighbour order from a point
proc order_from {x y insts} {
  set order {}
  while {[llength $insts]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach inst $insts {
      lassign [$inst getLocation] inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$distance < $best_distance} { set best $index ; set best_distance $distance }
      incr index
    }
    set inst [lindex $insts $best]
    lappend order $inst
    set insts [lreplace $insts $best $best]
    lassign [$inst getLocation] x y
  }
  return $order
}

# A lockup latch passes data only while the clock of the flop before it is
# low, so the next flop takes the old value whatever its clock's skew; its
# reset is tied off.
proc lockup {data clock_net x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set index [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] scan_lockup_*]]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_$index]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie_$index]
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $clock_net
  set high [odb::dbNet_create $block scan_lockup_high_$index]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  set out [odb::dbNet_create $block scan_lockup_q_$index]
  [$latch findITerm Q] connect $out
  foreach cell [list $latch $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  return $out
}

proc synchronizer_input {inst} { string match *sync.meta* [$inst getName] }

# A chain runs through its segments in the given order from a start net. A
# lockup goes between segments of different clocks or edges, but for a
# falling segment followed by a rising one, which is half a period apart.
proc stitch {name data start_clock start_edge x y keys exit} {
  lassign [$exit getAvgXY] - exit_x exit_y
  upvar segments segments
  set block [ord::get_db_block]
  set clock_net $start_clock
  set edge $start_edge
  set count 0
  set latches 0
  foreach key $keys {
    if {![dict exists $segments $key]} continue
    set next_edge [lindex $key 1]
    if {$clock_net ne "" && !($edge eq "fall" && $next_edge eq "rise")} {
      set data [lockup $data $clock_net $x $y]
      incr latches
    }
    # The last segment is ordered back from the pad, so that the chain ends
    # beside it. No segment ends on the first stage of a synchronizer, since
    # the lockup latch or pad after it is transparent in every mode.
    if {$key eq [lindex $keys end]} {
      set order [lreverse [order_from $exit_x $exit_y [dict get $segments $key]]]
    } else {
      set order [order_from $x $y [dict get $segments $key]]
    }
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [synchronizer_input [lindex $order $end]]} { incr end -1 }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

    foreach inst $order {
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $data
      set data [pin_net [$inst findITerm Q] "scan_q_[$inst getId]"]
      incr count
    }
    lassign [[lindex $order end] getLocation] x y
    set clock_net [[[lindex $order end] findITerm CLK] getNet]
    set edge $next_edge
  }

  # the last flop reaches its pad through a buffer, so that its own loads
  # keep their net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$name"]
  [$buffer findITerm A] connect $data
  set out [odb::dbNet_create $block "scan_out_net_$name"]
  [$buffer findITerm X] connect $out
  $exit connect $out
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 986 "scan chain $name: $count chip flops, $latches lockup latches"
}

set core [lindex [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "crx_core" ? $inst : [continue]} }] 0]

# Chain 3 leaves crx_core and runs through the chip's host flops, the
# falling-edge ones first, and then through its core_clk flops; its pad leaves
# the core's scan output. The host flops shift on core_clk through the test
# muxes, but in functional mode they run on the divided clocks, and a hop from
# a core_clk flop into one of them would need a nanosecond of hold padding: so
# the chain crosses between the two only once, from the host flops on.
set exit [pad_pin scan_out\[3\] c2p]
$exit disconnect
lassign [[$core findITerm scan_out\[3\]] getAvgXY] - x y
stitch 3 [[$core findITerm scan_out\[3\]] getNet] [[$core findITerm core_clk] getNet] rise $x $y \
  {{core_clk fall host} {core_clk rise host} {core_clk rise}} $exit

# Chain 4 runs through the ADC and SPI flops, every falling segment before
# every rising one; its pad leaves the tie-off of the RTL.
set entry [pad_pin scan_in\[4\] p2c]
set exit [pad_pin scan_out\[4\] c2p]
$exit disconnect
lassign [$entry getAvgXY] - x y
stitch 4 [pin_net $entry pad_scan_in_4] "" "" $x $y \
  {{adc_clk0 fall} {adc_clk1 fall} {adc_clk2 fall} {spi_clk fall} {adc_clk0 rise} {adc_clk1 rise} {adc_clk2 rise} {spi_clk rise}} $exit

set known {{core_clk fall host} {core_clk rise host} {core_clk rise} {adc_clk0 fall} {adc_clk1 fall} {adc_clk2 fall} {spi_clk fall}
  {adc_clk0 rise} {adc_clk1 rise} {adc_clk2 rise} {spi_clk rise}}
foreach key [dict keys $segments] {
  if {$key ni $known} { utl::error FLW 987 "scan: flops on $key belong to no chain" }
}

# tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set used 1 }
  }
  if {!$used} { odb::dbInst_destroy $inst }
}

# supplies of the new cells
global_connect
