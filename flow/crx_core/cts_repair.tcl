# Root gates see the early clock at their enables, so each gate and its
# enable register get a buffer of their own on the trunk above the gated
# branch: the register then shares the gate's clock, and neither loads the
# trunk's long wire with its clock pin. The tree builder moves the gates
# into their branches, so the registers follow them here. An enable that
# resets to 1 is stored as its complement, so an inverter can stand between
# register and gate; it moves along.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the cells from a pin back to the register that drives it, register last
proc enable_chain {pin} {
  set cells {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} break
    set inst [$driver instance]
    lappend cells [get_full_name $inst]
    if {![get_property $inst is_buffer] && ![get_property $inst is_inverter]} break
    set pin [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
  }
  return $cells
}

foreach gate [get_cells -filter "is_clock_gate == 1" *] {
  set gate_name [get_full_name $gate]
  set trunk [$block findNet [get_full_name [get_nets -of_objects [get_pins $gate_name/CLK]]]]
  set chain [enable_chain [get_pins $gate_name/GATE]]
  set register_name [lindex $chain end]
  if {$register_name eq "" || ![get_property [get_cells $register_name] is_sequential]} {
    utl::error FLW 948 "the enable of $gate_name comes from no register"
  }
  lassign [[$block findInst $gate_name] getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $gate_name/CLK] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name root_gate_clock -net_name root_gate_clock
  set gate_clock [[[$block findInst $gate_name] findITerm CLK] getNet]
  $gate_clock setSigType CLOCK
  set register [$block findInst $register_name]
  set clock_iterm [$register findITerm CLK]
  $clock_iterm disconnect
  $clock_iterm connect $gate_clock
  set next [expr {$x + [[[$block findInst $gate_name] getMaster] getWidth]}]
  foreach cell_name [lreverse $chain] {
    set cell [$block findInst $cell_name]
    $cell setLocation $next $y
    set next [expr {$next + [[$cell getMaster] getWidth]}]
  }
  utl::info FLW 942 "$register_name beside $gate_name, clocked from [$gate_clock getName] on [$trunk getName]"
}
detailed_placement

# Each memory's clock pins join the leaf that clocks most of its read
# registers, and the buffers that clocked the memory alone are removed. Only
# pins on the tree count: the test clock pins are tied off.
set ::crx_read_registers_only 1
source [file join [file dirname [info script]] read_registers.tcl]
set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] { expr {[$inst isBlock] ? $inst : [continue]} }]
foreach macro $macros {
  set counts {}
  foreach entry [crx_read_registers $macro] {
    set clock_net [[[lindex $entry 0] findITerm CLK] getNet]
    if {$clock_net ne "NULL"} { dict incr counts [$clock_net getName] }
  }
  set clock_pins {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { lappend clock_pins $iterm }
  }
  lassign [[lindex $clock_pins 0] getAvgXY] - pin_x pin_y
  set room [expr {9 - [llength $clock_pins]}]
  set most 0
  dict for {name count} $counts {
    if {[llength [[$block findNet $name] getITerms]] <= $room} { set most [expr {max($most, $count)}] }
  }

  # of the leaves with nearly the most read registers, the one whose driver
  # is nearest the memory's clock pin
  set leaf ""
  set best 0
  set nearest inf
  dict for {name count} $counts {
    set net [$block findNet $name]
    if {$count < $most - 1 || [llength [$net getITerms]] > $room} continue
    set driver [lindex [lmap it [$net getITerms] { expr {[$it isOutputSignal] ? $it : [continue]} }] 0]
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest} { set leaf $name ; set best $count ; set nearest $distance }
  }
  if {$leaf eq ""} {
    utl::warn FLW 945 "[$macro getName]: no leaf of its read registers has room"
    continue
  }
  foreach iterm $clock_pins {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [$block findNet $leaf]
    while {$old ne "NULL" && [llength [$old getITerms]] == 1} {
      set driver [lindex [$old getITerms] 0]
      set buffer [$driver getInst]
      if {![$driver isOutputSignal] || ![string match *buf* [[$buffer getMaster] getName]]} break
      set next [[lindex [lmap it [$buffer getITerms] { expr {[$it isInputSignal] ? $it : [continue]} }] 0] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old
      set old $next
    }
  }
  utl::info FLW 946 "[$macro getName] clocked from $leaf with $best of its read registers"
}

# port budgets count from the mean clock arrival, so the constraints are read
# again once the tree exists; SDC_FILE is unset by now
set ::clock_tree_built 1
set ::scan_enable_free 1
source $::env(CRX_SDC_FILE)
set_propagated_clock [all_clocks]

# Hold into the memories needs more margin than the rest, since sign-off
# extracts their long input wires with less capacitance at the fast corner.
# The flow alone gives their clock pins 0.1 ns more hold uncertainty.
set memory_clocks {}
foreach pin [get_pins -of_objects [get_cells -filter "is_memory == 1" *] -filter "direction == input"] {
  if {[sta::is_clock $pin]} { lappend memory_clocks $pin }
}
set_clock_uncertainty -hold 0.15 $memory_clocks
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# the tree stays as built: repair would otherwise skew it on purpose
set tree_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] eq "CLOCK"} { lappend tree_cells [$inst getName] }
  }
}
set_dont_touch [get_cells $tree_cells]
utl::info FLW 943 "[llength $tree_cells] cells of the clock tree kept as built"

# repair would move the enable registers back toward the logic that drives
# them, away from their gates
set enable_registers {}
foreach gate [get_cells -filter "is_clock_gate == 1" *] {
  set clock_net [get_nets -of_objects [get_pins [get_full_name $gate]/CLK]]
  foreach pin [get_pins -of_objects $clock_net -filter "direction == input"] {
    if {[$pin instance] ne $gate} { lappend enable_registers [$pin instance] }
  }
}
set_dont_touch $enable_registers

# setup at the slow corner, hold at the fast one, with the hold margin that
# the memories need
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
