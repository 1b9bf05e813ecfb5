# The strips beside the macro rows and the central channels between them
# hold no cell pins, so they need none of the room that the layer
# adjustments keep for pin access, and the router counts their real tracks.
# The logic bands between the macro rows keep a full adjustment, but for the
# column below and above the channels, where the wiring across the rows fans
# out.
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.0
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set edges [list [$die yMin]]
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  lappend edges [$box yMin] [$box yMax]
}
lappend edges [$die yMax]
set edges [lsort -integer -unique $edges]

# the narrowest central channel, whose column through the bands carries the
# wiring that crosses the macro rows
set column_x0 [$die xMin]
set column_x1 [$die xMax]
set rows {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} { dict lappend rows [[$inst getBBox] yMin] [$inst getBBox] }
}
dict for {y boxes} $rows {
  set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
  set gap_x0 [[lindex $boxes 0] xMax]
  set gap_x1 [[lindex $boxes end] xMin]
  if {$gap_x1 - $gap_x0 < $column_x1 - $column_x0} { set column_x0 $gap_x0 ; set column_x1 $gap_x1 }
}

# a band lies between the top of one macro row and the bottom of the next;
# its first micrometres beside a row hold no cells, since the rows stop short
# of the halos, so the mouths of the channels keep the small adjustment
set margin 0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} { set margin [expr {max($margin, [[$inst getHalo] yMin] + round($dbu))}] }
}
set adjustments {Metal2 0.45 Metal3 0.4}
for {set i 1} {$i < [llength $edges] - 1} {incr i} {
  set y0 [lindex $edges $i]
  set y1 [lindex $edges [expr {$i + 1}]]
  set covered 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock] && [[$inst getBBox] yMin] <= $y0 && [[$inst getBBox] yMax] >= $y1} { set covered 1 ; break }
  }
  if {$covered} continue
  if {$y0 > [$die yMin]} { incr y0 $margin }
  if {$y1 < [$die yMax]} { incr y1 -$margin }
  if {$y1 <= $y0} continue
  foreach {x0 x1} [list [$die xMin] $column_x0 $column_x1 [$die xMax]] {
    set region [list [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
    dict for {layer adjustment} $adjustments {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
    }
  }
  utl::info FLW 951 [format "logic band %.2f to %.2f um at full adjustment" [expr {$y0 / $dbu}] [expr {$y1 / $dbu}]]
}
