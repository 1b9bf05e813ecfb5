define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(DATABASE)
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]
proc note {id text} {
  utl::info FLW $id $text
  puts $::report $text
}

# routed parasitics, with each corner's capacitance as sign-off takes it
proc read_corner_parasitics {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF)
  foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 $::env(SCALE_SPEF) $::env(SPEF) $::env(SPEF).$corner $factor
    read_spef -corner $corner $::env(SPEF).$corner
  }
}
define_process_corner -ext_model_index 0 X
read_corner_parasitics

proc sta_name {name} { string map {[ \\[ ] \\]} [string map {\\ {}} $name] }
proc endpoint_report {names} {
  set pins [get_pins [lmap name $names { sta_name $name/D }]]
  report_checks -path_delay max -corner slow -to $pins -format end -group_path_count 1000
  report_checks -path_delay min -corner fast -to $pins -format end -group_path_count 1000
}

set setup_before [worst_slack -max -corner slow]
set hold_before [worst_slack -min -corner fast]
note 970 [format "before: setup %.3f ns at slow, hold %.3f ns at fast" $setup_before $hold_before]
report_checks -path_delay max -corner slow
report_checks -path_delay min -corner fast

# registers by their names in the RTL
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.+)\$_[A-Z]+_[A-Z0-9]+_$} [$inst getName] -> register]} {
    dict set registers [string map {\\ {}} $register] $inst
  }
}

proc register_net {register pin} {
  if {![dict exists $::registers $register]} { utl::error FLW 971 "register $register not found" }
  set inst [dict get $::registers $register]
  # a register that resets to 1 is stored as its complement
  if {![regexp {_PN0P?_$} [$inst getName]]} { utl::error FLW 972 "[$inst getName] is not stored as written" }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { utl::error FLW 973 "$register has nothing on $pin" }
  return $net
}

# joining nets of the new logic
set ports {}
dict set ports req_q [register_net u_regs.req_q Q]
dict set ports write_q [register_net u_regs.write_q Q]
for {set bit 0} {$bit < 7} {incr bit} {
  dict set ports "addr_q\[$bit\]" [register_net "u_regs.addr_q\[$bit\]" Q]
}
for {set bit 0} {$bit < 16} {incr bit} {
  dict set ports "wdata_q\[$bit\]" [register_net "u_regs.wdata_q\[$bit\]" Q]
  dict set ports "old_rdata_d\[$bit\]" [register_net "u_regs.reg_rdata\[$bit\]" D]
}
foreach pipe {0 1} {
  dict set ports det${pipe}_valid [register_net "u_playback.u_arbiter.in_valid\[$pipe\]" D]
  for {set bit 0} {$bit < 6} {incr bit} {
    set field [expr {21 + $bit}]
    dict set ports "det${pipe}_bin\[$bit\]" [register_net "u_playback.u_arbiter.in_detection\[$pipe\]\[$field\]" D]
  }
}

# outputs take over the data pins of these registers
set outputs {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend outputs "rdata_d\[$bit\]" "u_regs.reg_rdata\[$bit\]" "u_regs.reg_rdata_d\\\[$bit\\\]"
}
foreach pipe {0 1} {
  lappend outputs "in_valid_d\[$pipe\]" "u_playback.u_arbiter.in_valid\[$pipe\]" "u_playback.u_arbiter.in_valid_d\\\[$pipe\\\]"
}

# changed registers, at their data pins
set watched {}
foreach {port register name} $outputs {
  lappend watched [[dict get $registers $register] getName]
}
endpoint_report $watched

# clock and reset domains, by the register that each is taken from
set domains [dict create \
  regs_clk u_regs.req_q arbiter_clk "u_playback.u_arbiter.in_valid\[0\]" \
  regs_rst_n u_regs.req_q arbiter_rst_n "u_playback.u_arbiter.in_valid\[0\]"]

# Every cell of the start keeps its place. Only new cells are placed, on
# sites that fill cells free for them; fill is taken out for the edit, and each
# fill cell comes back unless a new cell stands on its sites.
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
set unwired {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} { dict set unwired [$net getName] 1 }
}

# scan chains from their inputs, through buffers, inverter pairs and hold cells
# between flops
proc chain_loads {net} {
  set flops {}
  set ends {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend ends [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend flops $inst
      } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
  list $flops $ends
}

proc trace_chains {} {
  set lengths {}
  set seen {}
  for {set chain 0} {[$::block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while 1 {
      lassign [chain_loads $net] flops ends
      if {[llength $flops] + [llength $ends] != 1} {
        utl::error FLW 983 "scan chain $chain splits or stops after $length flops"
      }
      if {[llength $ends]} {
        if {[lindex $ends 0] ne "scan_out\[$chain\]"} { utl::error FLW 984 "scan chain $chain ends at $ends" }
        break
      }
      set flop [lindex $flops 0]
      if {[dict exists $seen [$flop getName]]} { utl::error FLW 985 "[$flop getName] is twice in the chains" }
      dict set seen [$flop getName] $chain
      incr length
      set net [[$flop findITerm Q] getNet]
    }
    lappend lengths $length
  }
  set ::chain_of $seen
  foreach inst [$::block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $seen [$inst getName]]} {
      utl::error FLW 986 "[$inst getName] is in no scan chain"
    }
  }
  return $lengths
}

set chains_before [trace_chains]

global_route -start_incremental

# new cells and nets
set touched {}
set new_cells {}
set domain_pins {}
set twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

proc touch {net} { dict set ::touched [$net getName] 1 }

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
  return $net
}

proc eco_cell {name master pins} {
  if {[dict exists $::twins $master]} { set master [dict get $::twins $master] }
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} { utl::error FLW 974 "cannot create $name ($master)" }
  lappend ::new_cells $name
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {[string index $net 0] eq "@"} {
      set port [string range $net 1 end]
      if {[dict exists $::domains $port]} {
        lappend ::domain_pins [list $name $pin $port]
        continue
      }
      if {![dict exists $::ports $port]} { utl::error FLW 975 "port $port of the new logic is not joined" }
      set net [dict get $::ports $port]
    } else {
      set net [net_named $net]
    }
    $iterm connect $net
    touch $net
  }
}

foreach {port register name} $outputs {
  dict set ports $port [odb::dbNet_create $block $name]
}
source $::env(ECO_CELLS)

foreach {port register name} $outputs {
  set data [[dict get $registers $register] findITerm D]
  touch [$data getNet]
  $data disconnect
  $data connect [dict get $ports $port]
}
global_connect
note 976 "[llength $new_cells] cells of the new logic, [llength $domain_pins] clock and reset pins"

# rows as strings of sites, x where a cell other than fill stands
set fill_masters $::env(FILL_CELLS)
set row_ys {}
set row_count 0
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set r $row_count
  incr row_count
  set row_x($r) $x
  set row_y($r) $y
  set row_step($r) [$row getSpacing]
  set row_height($r) [[$row getSite] getHeight]
  set row_orient($r) [$row getOrient]
  set row_sites($r) [string repeat . [$row getSiteCount]]
  dict lappend row_ys $y $r
}

proc rows_under {ylo yhi} {
  set found {}
  dict for {y rows} $::row_ys {
    foreach r $rows {
      if {$y < $yhi && $y + $::row_height($r) > $ylo} { lappend found $r }
    }
  }
  return $found
}

proc site_range {r xlo xhi} {
  set first [expr {max(0, ($xlo - $::row_x($r)) / $::row_step($r))}]
  set last [expr {min([string length $::row_sites($r)] - 1, ($xhi - $::row_x($r) + $::row_step($r) - 1) / $::row_step($r) - 1)}]
  list $first $last
}

proc mark {r first last char} {
  if {$last < $first} return
  set ::row_sites($r) [string replace $::row_sites($r) $first $last [string repeat $char [expr {$last - $first + 1}]]]
}

proc mark_box {xlo ylo xhi yhi char} {
  if {[dict exists $::row_ys $ylo] && $yhi - $ylo == $::row_height([lindex [dict get $::row_ys $ylo] 0])} {
    set rows [dict get $::row_ys $ylo]
  } else {
    set rows [rows_under $ylo $yhi]
  }
  foreach r $rows {
    lassign [site_range $r $xlo $xhi] first last
    mark $r $first $last $char
  }
}

# Repair would find no room for a buffer or a larger cell among the fill.
set fills {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] in $fill_masters} {
    set r [lindex [dict get $row_ys [$box yMin]] 0]
    lappend fills [list [$inst getName] [[$inst getMaster] getName] [$inst getSourceType] [$inst getOrient] \
      {*}[$inst getLocation] $r {*}[site_range $r [$box xMin] [$box xMax]]]
    odb::dbInst_destroy $inst
  } else {
    mark_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] x
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  mark_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] x
}

# nearest free sites to a point
set spans {}
proc place_near {name x y} {
  set inst [$::block findInst $name]
  set master [$inst getMaster]
  set best_cost Inf
  set best {}
  set order {}
  for {set r 0} {$r < $::row_count} {incr r} {
    if {$::row_height($r) != [$master getHeight]} continue
    lappend order [list [expr {abs($::row_y($r) - $y)}] $r]
  }
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry dy r
    if {$dy >= $best_cost} break
    set width [expr {([$master getWidth] + $::row_step($r) - 1) / $::row_step($r)}]
    set want [expr {($x - [$master getWidth] / 2 - $::row_x($r)) / $::row_step($r)}]
    foreach run [regexp -all -inline -indices "\\.{$width,}" $::row_sites($r)] {
      lassign $run first last
      set site [expr {min(max($want, $first), $last - $width + 1)}]
      set cost [expr {$dy + abs($site - $want) * $::row_step($r)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $r $site $width]
      }
    }
  }
  if {$best eq {}} { utl::error FLW 977 "no free sites for $name" }
  lassign $best r site width
  mark $r $site [expr {$site + $width - 1}] x
  $inst setOrient $::row_orient($r)
  $inst setLocation [expr {$::row_x($r) + $site * $::row_step($r)}] $::row_y($r)
  $inst setPlacementStatus PLACED
  dict set ::spans $name [list $r $site $width]
}

proc release {name} {
  lassign [dict get $::spans $name] r site width
  mark $r $site [expr {$site + $width - 1}] .
  dict unset ::spans $name
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Targets come from repeated averaging over each cell's nets, with the pins of
# start cells held. Flops are also drawn to the register that gives their clock,
# so that they join that clock's tree near by.
set pins_of {}
set fixed_of {}
foreach name $new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict lappend pins_of [$net getName] $name
  }
}
dict for {net_name cells} $pins_of {
  set fixed {}
  foreach iterm [[$block findNet $net_name] getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $start [$inst getName]]} { lappend fixed [center $inst] }
  }
  dict set fixed_of $net_name $fixed
}
set cell_nets {}
dict for {net_name cells} $pins_of {
  foreach name [lsort -unique $cells] { dict lappend cell_nets $name $net_name }
}
set anchor {}
foreach entry $domain_pins {
  lassign $entry name pin port
  if {$pin ne "CLK"} continue
  set register [dict get $domains $port]
  dict set anchor $name [center [dict get $registers $register]]
}

set all_x 0
set all_y 0
set all_count 0
dict for {net_name fixed} $fixed_of {
  foreach point $fixed {
    lassign $point x y
    set all_x [expr {$all_x + $x}]
    set all_y [expr {$all_y + $y}]
    incr all_count
  }
}
foreach name $new_cells {
  set where($name) [list [expr {$all_x / $all_count}] [expr {$all_y / $all_count}]]
}
for {set pass 0} {$pass < 60} {incr pass} {
  foreach name $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set weight 0.0
    foreach net_name [dict get $cell_nets $name] {
      set others {}
      foreach other [dict get $pins_of $net_name] {
        if {$other ne $name} { lappend others $where($other) }
      }
      set others [concat $others [dict get $fixed_of $net_name]]
      if {[llength $others] == 0} continue
      set share [expr {1.0 / [llength $others]}]
      foreach point $others {
        lassign $point x y
        set sum_x [expr {$sum_x + $share * $x}]
        set sum_y [expr {$sum_y + $share * $y}]
        set weight [expr {$weight + $share}]
      }
    }
    if {[dict exists $anchor $name]} {
      lassign [dict get $anchor $name] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set weight [expr {$weight + 1.0}]
    }
    if {$weight > 0} {
      set where($name) [list [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]]
    }
  }
}

# widest first
set by_width {}
foreach name $new_cells {
  lappend by_width [list [[[$block findInst $name] getMaster] getWidth] $name]
}
foreach entry [lsort -integer -decreasing -index 0 $by_width] {
  set name [lindex $entry 1]
  place_near $name {*}$where($name)
}
note 978 "[dict size $spans] cells placed"

# loads of a net: input pins of cells and output ports
proc load_count {net} {
  set count 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr count }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# the net behind buffers and inverters, and whether they invert it, which
# names a clock, reset or scan enable tree
proc tree_root {net} {
  set inverted 0
  while 1 {
    set drive [driver $net]
    if {$drive eq "NULL"} break
    set inst [$drive getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^sg13g2_(buf|dlygate)} $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  list [$net getName] $inverted
}

# nets that reach the given pin of scan flops of the start, by tree
proc tree_nets {pin} {
  set trees {}
  foreach net [$::block getNets] {
    set reaches 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq $pin && [dict exists $::start [[$iterm getInst] getName]]
          && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        set reaches 1
        break
      }
    }
    if {!$reaches} continue
    set drive [driver $net]
    if {$drive eq "NULL"} {
      set point [center [[lindex [$net getITerms] 0] getInst]]
    } else {
      set point [center [$drive getInst]]
    }
    dict lappend trees [tree_root $net] [list [$net getName] {*}$point]
  }
  return $trees
}

# the nearest net of the tree with fewer loads than the limit
proc nearest_net {tree name limit} {
  lassign [center [$::block findInst $name]] x y
  set best {}
  set best_distance Inf
  foreach entry $tree {
    lassign $entry net_name net_x net_y
    set net [$::block findNet $net_name]
    # a new leaf buffer sits beside its first flop and reaches the others by wire, so it takes fewer
    set room [expr {[string match eco_mask_clknet_* $net_name] ? $::env(ECO_NEW_LEAF_LOADS) : $limit}]
    # a net driven by a cell of the smallest size has slew for few more loads
    set drive [driver $net]
    if {$drive ne "NULL" && [string match *_1 [[[$drive getInst] getMaster] getName]]} {
      set room [expr {min($room, $::env(ECO_WEAK_LEAF_LOADS))}]
    }
    if {[load_count $net] >= $room} continue
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  list $best $best_distance
}

# clock leaves: the nearest of the flop's own tree with room, else a new leaf
# buffer beside the flop, on the parent net of the nearest leaf whose parent
# has room
set leaf_limit $::env(ECO_LEAF_LOADS)
set leaf_reach [expr {$::env(ECO_LEAF_REACH) * $dbu}]
set clock_trees [tree_nets CLK]
set leaf_before {}
set new_leaves 0
foreach entry $domain_pins {
  lassign $entry name pin port
  if {$pin ne "CLK"} continue
  set register [dict get $domains $port]
  set root [tree_root [[[dict get $registers $register] findITerm CLK] getNet]]
  set tree [dict get $clock_trees $root]
  lassign [nearest_net $tree $name $leaf_limit] leaf distance
  if {$leaf eq {} || $distance > $leaf_reach} {
    lassign [center [$block findInst $name]] x y
    set nearest_driver {}
    set best_distance Inf
    foreach entry $tree {
      lassign $entry leaf_name leaf_x leaf_y
      set drive [driver [$block findNet $leaf_name]]
      if {$drive eq "NULL" || [[$drive getInst] findITerm A] eq "NULL"} continue
      if {[load_count [[[$drive getInst] findITerm A] getNet]] >= $leaf_limit} continue
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set nearest_driver [$drive getInst]
        set best_distance $distance
      }
    }
    if {$nearest_driver eq {}} { utl::error FLW 969 "no clock net with room for a leaf of $name" }
    set buffer_name "eco_mask_clock_leaf_$new_leaves"
    set buffer [odb::dbInst_create $block [$nearest_driver getMaster] $buffer_name]
    [$buffer findITerm A] connect [[$nearest_driver findITerm A] getNet]
    touch [[$nearest_driver findITerm A] getNet]
    set leaf [odb::dbNet_create $block "eco_mask_clknet_$new_leaves"]
    $leaf setSigType CLOCK
    [$buffer findITerm X] connect $leaf
    incr new_leaves
    lappend new_cells $buffer_name
    place_near $buffer_name $x $y
    lassign [center $buffer] x y
    dict lappend clock_trees $root [list [$leaf getName] $x $y]
  }
  if {![dict exists $leaf_before [$leaf getName]]} {
    dict set leaf_before [$leaf getName] [load_count $leaf]
  }
  [[$block findInst $name] findITerm CLK] connect $leaf
  touch $leaf
}
puts $report "clock leaves: loads before and after"
dict for {leaf before} $leaf_before {
  puts $report [format "  %-40s %d -> %d" $leaf $before [load_count [$block findNet $leaf]]]
}
note 979 "[dict size $leaf_before] clock leaves take the new flops, $new_leaves of them new"

# resets and scan enable: the nearest net of the same tree with room
set signal_limit $::env(ECO_SIGNAL_LOADS)
set reset_trees [tree_nets RESET_B]
foreach entry $domain_pins {
  lassign $entry name pin port
  if {$pin ne "RESET_B"} continue
  set register [dict get $domains $port]
  set root [tree_root [[[dict get $registers $register] findITerm RESET_B] getNet]]
  lassign [nearest_net [dict get $reset_trees $root] $name $signal_limit] net
  if {$net eq {}} { utl::error FLW 980 "no reset net with room for $name" }
  [[$block findInst $name] findITerm RESET_B] connect $net
  touch $net
}

set enable_trees [tree_nets SCE]
if {[dict size $enable_trees] != 1} { utl::error FLW 981 "scan enable is not one tree: [dict keys $enable_trees]" }
set enable_tree [lindex [dict values $enable_trees] 0]
set new_flops {}
foreach name $new_cells {
  set inst [$block findInst $name]
  if {[$inst findITerm SCE] eq "NULL"} continue
  lappend new_flops $name
  lassign [nearest_net $enable_tree $name $signal_limit] net
  if {$net eq {}} { utl::error FLW 982 "no scan enable net with room for $name" }
  [$inst findITerm SCE] connect $net
  touch $net
}

# The new flops in a greedy tour from the west. Each new flop goes to the
# chain that is shortest at the time, so that the chains end within one flop
# of each other, and the tour is cut into one run for each chain. The runs are
# given to the chains in the order, and each run set into the link of its
# chain, that cost least wire.
proc distance {a b} {
  lassign [center [$::block findInst $a]] ax ay
  lassign [center [$::block findInst $b]] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
set rest [lassign [lsort -command {apply {{a b} {
  expr {[lindex [center [$::block findInst $a]] 0] - [lindex [center [$::block findInst $b]] 0]}
}}} $new_flops] current]
set tour [list $current]
while {[llength $rest]} {
  set next [lindex $rest 0]
  foreach name $rest {
    if {[distance $current $name] < [distance $current $next]} { set next $name }
  }
  lappend tour $next
  set rest [lsearch -all -inline -exact -not $rest $next]
  set current $next
}

set lengths $chains_before
set shares [lrepeat [llength $lengths] 0]
foreach name $tour {
  set shortest 0
  for {set chain 1} {$chain < [llength $lengths]} {incr chain} {
    if {[lindex $lengths $chain] < [lindex $lengths $shortest]} { set shortest $chain }
  }
  lset lengths $shortest [expr {[lindex $lengths $shortest] + 1}]
  lset shares $shortest [expr {[lindex $shares $shortest] + 1}]
}

# the links of each chain: a start flop's scan input driven straight by the
# output of another start flop
set links {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} continue
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL"} continue
  set drive [driver [$scan_data getNet]]
  if {$drive eq "NULL" || [[$drive getMTerm] getName] ne "Q"} continue
  dict lappend links [dict get $::chain_of [$inst getName]] [list [[$drive getInst] getName] [$inst getName]]
}

# the cheapest link of a chain for a run, either way round
proc best_link {chain run} {
  set best [list Inf]
  foreach link [dict get $::links $chain] {
    lassign $link previous following
    foreach order [list $run [lreverse $run]] {
      set cost [expr {[distance $previous [lindex $order 0]] + [distance [lindex $order end] $following]}]
      if {$cost < [lindex $best 0]} { set best [list $cost $previous $following $order] }
    }
  }
  return $best
}
proc permutations {items} {
  if {[llength $items] <= 1} { return [list $items] }
  set result {}
  foreach item $items {
    foreach tail [permutations [lsearch -all -inline -exact -not $items $item]] {
      lappend result [linsert $tail 0 $item]
    }
  }
  return $result
}
set chains_taking {}
for {set chain 0} {$chain < [llength $shares]} {incr chain} {
  if {[lindex $shares $chain] > 0} { lappend chains_taking $chain }
}
set best_cost Inf
foreach sequence [permutations $chains_taking] {
  set cost 0
  set plan {}
  set first 0
  foreach chain $sequence {
    set last [expr {$first + [lindex $shares $chain] - 1}]
    set link [best_link $chain [lrange $tour $first $last]]
    set cost [expr {$cost + [lindex $link 0]}]
    lappend plan [lrange $link 1 end]
    set first [expr {$last + 1}]
  }
  if {$cost < $best_cost} {
    set best_cost $cost
    set best_plan $plan
  }
}

foreach step $best_plan {
  lassign $step previous following order
  set net [[[$block findInst $previous] findITerm Q] getNet]
  foreach name $order {
    set inst [$block findInst $name]
    [$inst findITerm SCD] connect $net
    touch $net
    set net [[$inst findITerm Q] getNet]
  }
  set scan_data [[$block findInst $following] findITerm SCD]
  touch [$scan_data getNet]
  $scan_data disconnect
  $scan_data connect $net
  touch $net
  note 966 "scan: [llength $order] flops between $previous and $following in chain [dict get $::chain_of $following]"
}

set chains_after [trace_chains]
note 987 "scan: [llength $tour] flops, chains $chains_before -> $chains_after"
if {[::tcl::mathfunc::max {*}$chains_after] - [::tcl::mathfunc::min {*}$chains_after] > 1} {
  utl::error FLW 967 "scan chains differ by more than one flop: $chains_after"
}

# Repair keeps to the new and changed nets: every start cell, every other net
# and the clock nets are left as they are.
proc repair_changes {} {
  global block start touched
  set kept {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { dict set kept [$inst getName] 1 }
    if {[dict exists $start [$inst getName]]} { $inst setDoNotTouch 1 }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { dict set kept [$net getName] 1 }
    if {![dict exists $touched [$net getName]] || [$net getSigType] eq "CLOCK"} { $net setDoNotTouch 1 }
  }
  repair_design -cap_margin 10 -slew_margin 10
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves
  foreach inst [$block getInsts] {
    if {![dict exists $kept [$inst getName]]} { $inst setDoNotTouch 0 }
  }
  foreach net [$block getNets] {
    if {![dict exists $kept [$net getName]]} { $net setDoNotTouch 0 }
  }
}

# cells of the repair, and new cells that it resized or moved, on free sites
proc place_changes {} {
  global block start spans row_step row_x row_y
  foreach name [dict keys $spans] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      release $name
      continue
    }
    lassign [dict get $spans $name] r site width
    lassign [$inst getLocation] x y
    if {$width * $row_step($r) < [[$inst getMaster] getWidth]
        || $x != $row_x($r) + $site * $row_step($r) || $y != $row_y($r)} {
      release $name
      place_near $name {*}[center $inst]
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] || [dict exists $spans $name]} continue
    place_near $name {*}[center $inst]
  }
}

# master, place and nets of every new cell
proc new_cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start [$inst getName]]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $state
}

# one round of repair, then the nets of the cells that it added, changed or
# removed are routed again
proc repair_round {before} {
  global block touched rerouted
  repair_changes
  place_changes
  set after [new_cell_state]
  set nets {}
  foreach {states other} [list $after $before $before $after] {
    dict for {name state} $states {
      if {[dict exists $other $name] && [dict get $other $name] eq $state} continue
      foreach net_name [lindex $state 2] { dict set nets $net_name 1 }
    }
  }
  dict for {name value} $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    touch $net
    dict set rerouted $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }

  # repair also takes the wires off nets that it changed
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [dict exists $::unwired [$net getName]]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    dict set nets [$net getName] 1
    dict set rerouted [$net getName] 1
  }
  note 989 "[dict size $after] new cells, [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(DRC_REPORT) -verbose 0
  return $after
}

# first on estimated wires of the new nets, then on the extracted wires until
# both corners meet
set rerouted {}
estimate_parasitics -placement
set state [repair_round {}]
read_corner_parasitics
for {set round 1} {$round < $::env(ECO_ROUNDS)} {incr round} {
  set setup [worst_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  note 991 [format "route %d: setup %.3f ns at slow, hold %.3f ns at fast" $round $setup $hold]
  if {$setup >= 0 && $hold >= 0} break
  global_route -start_incremental
  set state [repair_round $state]
  read_corner_parasitics
}

dict for {name state} $start {
  lassign $state status master
  if {$master in $fill_masters} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 988 "$name of the start was removed" }
  if {$status eq "PLACED"} { $inst setPlacementStatus PLACED }
  if {[[$inst getMaster] getName] ne $master} {
    utl::error FLW 988 "$name of the start changed from $master to [[$inst getMaster] getName]"
  }
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} { dict incr added [[$inst getMaster] getName] }
}
puts $report "cells added"
dict for {master count} $added {
  puts $report [format "  %-24s %d" $master $count]
}
note 992 "[tcl::mathop::+ {*}[dict values $added]] cells added, [dict size $rerouted] nets routed again"

check_antennas

# fill of the start back in place, new fill in the gaps left
set removed_fill {}
foreach fill $fills {
  lassign $fill name master source orient x y r first last
  if {[string first x [string range $row_sites($r) $first $last]] >= 0} {
    lappend removed_fill [list $name $master $x $y]
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setSourceType $source
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
filler_placement -prefix ECO_FILLER_ $fill_masters
global_connect
check_placement

set fill_added 0
foreach inst [$block getInsts] {
  if {[string match ECO_FILLER_* [$inst getName]]} { incr fill_added }
}
puts $report "fill cells removed"
foreach fill $removed_fill {
  lassign $fill name master x y
  puts $report [format "  %-24s %-16s %.2f %.2f" $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
note 990 "[llength $removed_fill] fill cells removed, $fill_added put back in the gaps"

read_corner_parasitics
note 993 [format "after: setup %.3f ns at slow, hold %.3f ns at fast" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
note 994 "after: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and\
 [sta::max_fanout_violation_count] fanout violations"
report_checks -path_delay max -corner slow
report_checks -path_delay min -corner fast
endpoint_report [concat $watched $new_flops]
set present {}
foreach name $new_cells {
  if {[$block findInst $name] ne "NULL"} { lappend present [sta_name $name] }
}
report_checks -path_delay max -corner slow -through [get_cells $present]
report_checks -path_delay min -corner fast -through [get_cells $present]
close $report

write_db $::env(DATABASE_OUT)
write_def $::env(DEF_OUT)
write_verilog -remove_cells $fill_masters $::env(NETLIST_OUT)
