set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set row_height 3.78

source [file join [file dirname [info script]] macros.tcl]

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc snap_to_rows {y} {
  upvar core_y0 core_y0 row_height row_height
  expr {$core_y0 + ceil(($y - $core_y0) / $row_height - 1e-6) * $row_height}
}

# one row of two macros at the west and east edges
proc place_row {kind west east y orientation} {
  upvar core_x0 core_x0 core_x1 core_x1
  set west_inst [crx_macro $kind $west]
  set east_inst [crx_macro $kind $east]
  lassign [macro_size $east_inst] east_width height
  place_macro -macro_name [$west_inst getName] -location [list $core_x0 $y] -orientation $orientation -exact
  place_macro -macro_name [$east_inst getName] -location [list [expr {$core_x1 - $east_width}] $y] -orientation $orientation -exact
  foreach inst [list $west_inst $east_inst] { $inst setPlacementStatus FIRM }
  return [expr {$y + $height}]
}

# rows from the south edge up: the windows, band C, the state memories, band B,
# then the ring rows back to back one cell row apart; the first ring row sits on the north edge and
# band A takes the rest
set band_c 480.0
set band_b 420.0

set top [place_row win 0 1 $core_y0 MX]
set band_c_bottom $top
set top [place_row state 0 1 [snap_to_rows [expr {$top + $band_c}]] MX]
set band_c_top [expr {$top - [lindex [macro_size [crx_macro state 0]] 1]}]
set band_b_bottom $top
set top [place_row ring 4 5 [snap_to_rows [expr {$top + $band_b}]] R0]
set band_b_top [expr {$top - [lindex [macro_size [crx_macro ring 4]] 1]}]
# the two ring rows stand back to back one cell row apart: abutted, the
# memories' edge Metal2 shapes lie 0.05 um apart (the kit's Metal2 space is
# 0.21 um) and their N-wells, on different supplies, leave no P-well between
# them (1.8 um at least)
set top [place_row ring 2 3 [expr {$top + $row_height}] MX]
set band_a_bottom $top
set ring_height [lindex [macro_size [crx_macro ring 0]] 1]
place_row ring 0 1 [expr {$core_y1 - $ring_height}] R0
set band_a_top [expr {$core_y1 - $ring_height}]

utl::info FLW 902 [format "bands: C %.2f um, B %.2f um, A %.2f um" \
  [expr {$band_c_top - $band_c_bottom}] [expr {$band_b_top - $band_b_bottom}] [expr {$band_a_top - $band_a_bottom}]]

# central channels carry vertical wiring through the macro rows, so the placer
# keeps logic out of them; repair buffers may still go there
set macros [lsort -real -index 1 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  list $inst [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}]]
set channels {}
foreach entry $macros {
  lassign $entry inst y0 y1 x0 x1
  if {$x0 == [$core xMin]} { dict set channels $y0 west $x1 ; dict set channels $y0 top $y1 }
  if {$x1 == [$core xMax]} { dict set channels $y0 east $x0 }
}
dict for {y0 sides} $channels {
  set blockage [odb::dbBlockage_create $block [dict get $sides west] $y0 [dict get $sides east] [dict get $sides top]]
  $blockage setSoft
}

# the stock macro step runs its placer after this script; every macro is
# fixed by now, so it is left with nothing to do
proc rtl_macro_placer {args} {
  utl::info FLW 903 "macros placed by the floorplan script"
}

# band A holds the read side of rings 0 to 3 alone
source [file join [file dirname [info script]] bands.tcl]
