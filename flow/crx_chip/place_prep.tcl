set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width 0.48
set row_height 3.78

proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]

proc port_pad {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} { utl::error FLW 1001 "no port $port" }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { return [$iterm getInst] }
  }
  utl::error FLW 1002 "no pad cell on port $port"
}

# the cells that drive a pin, nearest first, back through any buffers and
# inverters to the first other cell
proc drivers_of {iterm} {
  set cells {}
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} break
    lappend cells $driver
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} break
    set iterm [$driver findITerm A]
  }
  return $cells
}

# a cell at the site and row nearest a point in microns
proc place_near {inst x y} {
  upvar core_x0 core_x0 core_y0 core_y0 site_width site_width row_height row_height dbu dbu
  set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
  set y [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  list $x $y
}

# The unit regions have held each unit's registers in the channel beside its
# pads through global placement. The legalizer keeps every other cell out of
# a region, so repair and clock buffers would be pushed out of the channels,
# up to 1.8 mm from their nets: the regions go before the first repair.
set released 0
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
  incr released
}
utl::info FLW 1011 "$released unit regions released after global placement"

# Each lane's root gate goes beside its clock pad, in the middle of the
# capture flops that it feeds, and its enable register beside it on the
# ungated trunk. The gate sees the enable at the early, ungated clock, so a
# long wire between the two would cost the enable its setup.
set kept_in_place {}
foreach {lane side} {0 west 1 west 2 south} {
  set gate [$block findInst u_lane$lane.u_clk_gate.u_cell]
  if {$gate eq "NULL"} { utl::error FLW 1003 "no root gate in lane $lane" }
  set enable [drivers_of [$gate findITerm GATE]]
  if {![string match sg13g2_sdf* [[[lindex $enable end] getMaster] getName]]} {
    utl::error FLW 1004 "the enable of lane $lane's root gate comes from no register"
  }
  set pad [[port_pad adc_clk$lane] getBBox]
  set pad_x [expr {([microns [$pad xMin]] + [microns [$pad xMax]]) / 2.0}]
  set pad_y [expr {([microns [$pad yMin]] + [microns [$pad yMax]]) / 2.0}]
  if {$side eq "west"} {
    lassign [place_near $gate [expr {$core_x0 + 20.0}] $pad_y] x y
  } else {
    lassign [place_near $gate $pad_x [expr {$core_y0 + 2 * $row_height}]] x y
  }
  set next [expr {$x + [microns [[$gate getMaster] getWidth]]}]
  foreach cell $enable {
    place_near $cell $next $y
    set next [expr {$next + [microns [[$cell getMaster] getWidth]]}]
  }
  lappend kept_in_place $gate {*}$enable
  utl::info FLW 1005 [format "lane %d: root gate at (%.2f, %.2f), enable register %s beside it" \
    $lane $x $y [[lindex $enable end] getName]]
}

# host output pairs
# Each of the nine host pins comes from a register pair, an XOR and an
# enable gate. All nine sets are placed beside their own pads, in the same
# order, so that every pin sees the same short wire. The gate that joins the
# pair drove its pad's large input directly, with a slow rising edge that
# the pad turned into 0.5 ns more delay than a falling one: each pad now gets
# the same strong buffer beside it. The pair takes one register size, and
# the gates and the buffer are kept as they are by later repair.
set host_ports {host_d[0] host_d[1] host_d[2] host_d[3] host_d[4] host_d[5] host_d[6] host_d[7] host_clk_out}
set pair_master [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
foreach port $host_ports {
  set pad [port_pad $port]
  set box [$pad getBBox]
  if {[$box xMin] < [$core xMax]} { utl::error FLW 1006 "host pad of $port is not on the east side" }
  set path [drivers_of [$pad findITerm c2p]]
  set output_gate [lindex $path end]
  set xor ""
  foreach iterm [$output_gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set gate [lindex [drivers_of $iterm] end]
    if {$gate ne "" && [regexp {xn?or} [[$gate getMaster] getName]]} { set xor $gate }
  }
  if {$xor eq ""} { utl::error FLW 1008 "no XOR ahead of the $port pad" }
  set registers {}
  foreach iterm [$xor getITerms] {
    if {![$iterm isInputSignal]} continue
    set register [lindex [drivers_of $iterm] end]
    if {![string match sg13g2_sdf* [[$register getMaster] getName]]} { utl::error FLW 1009 "the XOR of $port is fed by [$register getName]" }
    lappend registers $register
  }
  foreach register $registers {
    $register swapMaster $pair_master
    set_dont_touch [[[$register findITerm Q] getNet] getName]
  }

  set x [expr {[microns [$core xMax]] - 4.0}]
  set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
  set driver [insert_buffer -buffer_cell sg13g2_buf_8 -location [list $x $y] \
    -load_pins [get_pins -of_objects [get_cells [$pad getName]] -filter "name == c2p"] \
    -buffer_name host_pad_driver -net_name host_pad_net]
  set_dont_touch [list [get_full_name $driver] [$output_gate getName] [$xor getName]]
  foreach cell [list $output_gate $xor [$block findInst [get_full_name $driver]]] {
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} { set_dont_touch [[$iterm getNet] getName] }
    }
  }

  # gates in the row at the pad, the pair in the rows on either side
  set cells [concat [lrange $path 0 end-1] [list $output_gate $xor]]
  set gate_x [expr {$x - 10.0}]
  foreach cell $cells {
    place_near $cell $gate_x $y
    set gate_x [expr {$gate_x - [microns [[$cell getMaster] getWidth]] - 1.0}]
  }
  foreach register $registers offset {1 -1} {
    place_near $register [expr {$x - 30.0}] [expr {$y + $offset * $row_height}]
  }
  lappend kept_in_place {*}$cells {*}$registers [$block findInst [get_full_name $driver]]
}
utl::info FLW 1007 "[llength $host_ports] host output pairs placed beside their pads"

# host clock roots
# Both divided clocks leave their divider register through a test mux. The
# two registers and muxes go side by side in the east channel, level with
# the forwarded-clock pad in the middle of the host pads, so that both trees
# start from the same place with the same short wire behind each mux.
set clock_pad [[port_pad host_clk_out] getBBox]
set y [expr {([microns [$clock_pad yMin]] + [microns [$clock_pad yMax]]) / 2.0}]
set roots {}
foreach clock {host_clk host_clk_q} offset {2 -2} {
  set mux [$block findInst u_clk_rst.u_${clock}_mux.u_cell]
  if {$mux eq "NULL"} { utl::error FLW 1012 "no test mux for $clock" }
  set divider [lindex [drivers_of [$mux findITerm A0]] end]
  if {![string match sg13g2_sdf* [[$divider getMaster] getName]]} { utl::error FLW 1013 "$clock comes from no register" }
  set x [expr {[microns [$core xMax]] - 44.0}]
  lassign [place_near $divider $x [expr {$y + $offset * $row_height}]] x row_y
  place_near $mux [expr {$x + [microns [[$divider getMaster] getWidth]] + 1.0}] $row_y
  lappend roots $divider $mux
}
utl::info FLW 1014 "host clock dividers and test muxes placed beside the host_clk_out pad"

detailed_placement

# The host structures and root gates stay where they are now: timing repair
# would otherwise move the muxes and gates toward their far loads.
foreach inst [concat $roots $kept_in_place] { $inst setPlacementStatus FIRM }

