set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set diode_master [$db findMaster sg13g2_antennanp]

# The abstract of crx_core carries no antenna values, so a long wire into one
# of its inputs, or out of one of its outputs into a gate here, breaks the
# rule in the merged layout while the router's check passes. A diode goes
# beside each input pin of the block, just outside its halo, and beside each
# gate that the block drives.
set core ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "crx_core"} { set core $inst }
}
if {$core eq ""} { utl::error FLW 1031 "no crx_core instance" }
set core_box [$core getBBox]
set halo [expr {round(6.0 * $dbu)}]

proc add_diode {net x y} {
  upvar block block diode_master diode_master
  set diode [odb::dbInst_create $block $diode_master "block_diode_[$net getId]_[llength [$net getITerms]]"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

set inputs 0
set gates 0
foreach iterm [$core getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[$iterm isInputSignal]} {
    # just outside the block edge nearest the pin
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set distances [list \
      [expr {$x - [$core_box xMin]}] west [expr {[$core_box xMax] - $x}] east \
      [expr {$y - [$core_box yMin]}] south [expr {[$core_box yMax] - $y}] north]
    set side [lindex [lsort -real -stride 2 -index 0 $distances] 1]
    switch $side {
      west { set x [expr {[$core_box xMin] - $halo - round(1.44 * $dbu)}] }
      east { set x [expr {[$core_box xMax] + $halo}] }
      south { set y [expr {[$core_box yMin] - $halo - round(3.78 * $dbu)}] }
      north { set y [expr {[$core_box yMax] + $halo}] }
    }
    add_diode $net $x $y
    incr inputs
  } else {
    foreach load [$net getITerms] {
      if {[$load getInst] eq $core || ![$load isInputSignal]} continue
      lassign [[$load getInst] getLocation] x y
      add_diode $net $x $y
      incr gates
    }
  }
}
utl::info FLW 1032 "antenna diodes: $inputs at crx_core inputs, $gates at gates that it drives"

global_connect
detailed_placement
check_placement
