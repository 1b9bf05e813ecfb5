set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width 0.48
set row_height 3.78

proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]

# the pad cell on a port's net
proc port_pad {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} { utl::error FLW 961 "no port $port" }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { return [$iterm getInst] }
  }
  utl::error FLW 962 "no pad cell on port $port"
}

# The capture pair of each ADC data pin is fixed right beside its pad, I and
# Q in the two rows at the pad's centre, so that every pin of a lane reaches
# its flops over the same short wire. This runs once the rows are cut, since
# cut_rows leaves whole any row that holds a fixed cell.
proc row_at {y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$best eq "" || abs($row_y - $y * $dbu) < abs([lindex [$best getOrigin] 1] - $y * $dbu)} { set best $row }
  }
  return $best
}

proc capture_flop {lane kind bit} {
  set prefix "u_lane$lane.u_capture.$kind\\\[$bit\\\]"
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0} { return $inst }
  }
  utl::error FLW 956 "no capture flop $kind\[$bit\] in lane $lane"
}

proc fix_at {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set fixed 0
foreach {lane side} {0 west 1 west 2 south} {
  for {set bit 0} {$bit < 8} {incr bit} {
    set pad [[port_pad "adc_d$lane\[$bit\]"] getBBox]
    set pad_x [expr {([microns [$pad xMin]] + [microns [$pad xMax]]) / 2.0}]
    set pad_y [expr {([microns [$pad yMin]] + [microns [$pad yMax]]) / 2.0}]
    set flops [list [capture_flop $lane capture_i $bit] [capture_flop $lane capture_q $bit]]
    if {$side eq "west"} {
      set row [row_at [expr {$pad_y - $row_height}]]
      set row_y [microns [lindex [$row getOrigin] 1]]
      foreach inst $flops offset {0 1} {
        set target [row_at [expr {$row_y + $offset * $row_height}]]
        fix_at $inst $core_x0 [microns [lindex [$target getOrigin] 1]] [$target getOrient]
      }
    } else {
      set x [expr {$core_x0 + round(($pad_x - $core_x0) / $site_width) * $site_width}]
      foreach inst $flops offset {0 1} {
        set target [row_at [expr {$core_y0 + $offset * $row_height}]]
        fix_at $inst $x [microns [lindex [$target getOrigin] 1]] [$target getOrient]
      }
    }
    incr fixed 2
  }
}
utl::info FLW 957 "$fixed capture flops fixed beside their pads"
