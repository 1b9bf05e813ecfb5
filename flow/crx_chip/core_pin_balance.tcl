# One corner only: the latencies are compared at the slow one.
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree builder takes crx_core's latency from the far end of its view's
# slew table and hangs the block's clock pin deep in the tree, so the block's
# registers come out later than the chip's. The pin is moved to an earlier
# net of its own path, with a buffer beside the pin, so that the block's
# latest register, at the pin's arrival plus the view's latency at the
# pin's slew, meets the chip's latest core_clk register.

# the view's latest latency against the slew at the pin
proc view_latency {view slew} {
  set text [read [set file [open $view]]]
  close $file
  if {![regexp {lu_table_template\(template_2\)\s*\{[^\}]*index_1\("([^"]+)"\)} $text - index]} {
    utl::error FLW 1031 "no slew index in $view"
  }
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(template_2\)\s*\{\s*values\("([^"]+)"\)} $text - values]} {
    utl::error FLW 1032 "no max_clock_tree_path in $view"
  }
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index]} {incr i} {
    set low [lindex $index [expr {$i - 1}]]
    set high [lindex $index $i]
    if {$slew <= $high || $i == [llength $index] - 1} {
      set share [expr {($slew - $low) / ($high - $low)}]
      set share [expr {max(0.0, min(1.0, $share))}]
      set a [lindex $values [expr {$i - 1}]]
      return [expr {$a + $share * ([lindex $values $i] - $a)}]
    }
  }
}

proc pin_arrival {} { get_property [get_pins u_core/core_clk] arrival_max_rise }
proc pin_slew {} { get_property [get_pins u_core/core_clk] slew_max_rise }

# the chip's own core_clk registers; the host clocks are divided from
# core_clk, so their registers are counted out
proc chip_latest {} {
  set latest 0.0
  set host_pins [all_registers -clock {host_clk host_clk_q} -clock_pins]
  foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
    if {[lsearch -exact $host_pins $pin] >= 0 || [string match u_core/* [get_full_name $pin]]} continue
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

set view [lsearch -inline $::env(SLOW_LIBS) *crx_core_slow.lib]
set chip [chip_latest]
set before [pin_arrival]
set block_latest [expr {$before + [view_latency $view [pin_slew]]}]
utl::info FLW 1033 [format "crx_core pin at %.3f ns, its latest register at %.3f ns, the chip's at %.3f ns" \
  $before $block_latest $chip]

# the pin's path back to the pad: each net with its driver and whether the
# clock is inverted there against the pin
set path {}
set pin_iterm [[$block findInst u_core] findITerm core_clk]
set net [$pin_iterm getNet]
set inverted 0
while {1} {
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver eq ""} break
  set cell [$driver getInst]
  if {[string match sg13g2_IOPad* [[$cell getMaster] getName]]} break
  lappend path [list [$net getName] [$cell getName] $inverted]
  if {[string match *inv* [[$cell getMaster] getName]]} { set inverted [expr {!$inverted}] }
  set input ""
  foreach iterm [$cell getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm } }
  if {$input eq ""} break
  set net [$input getNet]
}

# From the pin outward, the first net of the same polarity from which a
# buffer beside the pin brings the block's latest register to the chip's
set target [expr {$chip - ($block_latest - $before)}]
set moved 0
if {$before > $target + 0.02} {
  lassign [$pin_iterm getAvgXY] - pin_x pin_y
  set old_net [$pin_iterm getNet]
  $pin_iterm disconnect
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] core_pin_buffer]
  set out [odb::dbNet_create $block core_pin_clock]
  $out setSigType CLOCK
  [$buffer findITerm X] connect $out
  $pin_iterm connect $out
  $buffer setLocation $pin_x [expr {$pin_y + round(8.0 * $dbu)}]
  $buffer setPlacementStatus PLACED
  set input [$buffer findITerm A]
  foreach step [lrange $path 1 end] {
    lassign $step net_name cell_name inverted
    if {$inverted} continue
    $input connect [$block findNet $net_name]
    estimate_parasitics -placement
    set arrival [pin_arrival]
    if {$arrival <= $target} { set moved 1 ; break }
    $input disconnect
  }
  if {!$moved} {
    $pin_iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
    $pin_iterm connect $old_net
    estimate_parasitics -placement
  }
  # cells left with no load on the old branch go
  set changed 1
  while {$changed} {
    set changed 0
    foreach step $path {
      lassign $step net_name cell_name
      set cell [$block findInst $cell_name]
      if {$cell eq "NULL"} continue
      set output ""
      foreach iterm [$cell getITerms] { if {[$iterm isOutputSignal]} { set output $iterm } }
      if {$output eq "" || [$output getNet] eq "NULL"} continue
      if {[llength [[$output getNet] getITerms]] == 1} {
        set dead [$output getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $dead
        set changed 1
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
set after [pin_arrival]
utl::info FLW 1034 [format "crx_core pin from %.3f to %.3f ns (target %.3f ns)%s" $before $after $target \
  [expr {$moved ? ", driven by core_pin_buffer from an earlier net" : ", left where it was"}]]
set_dont_touch [get_cells -quiet core_pin_buffer]

write_db $::env(RESULT)
