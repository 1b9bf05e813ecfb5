# Every vertical wire between band A and the bands below passes the central
# channel of the stacked ring rows, or the strips at the partition's edges,
# because the memories block Metal1 to Metal4. Left free, the placer fills
# band A with whatever logic spreads there, and the channel then carries that
# logic's buses. Band A is therefore a region for the read side of rings 0
# to 3, and a region's rows are closed to the cells outside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# the stacked rows: rings 2 to 5; band A lies between them and rings 0 and 1
set stack_bottom 1e9
set stack_top -1e9
foreach index {2 3 4 5} {
  set box [[crx_macro ring $index] getBBox]
  set stack_bottom [expr {min($stack_bottom, [microns [$box yMin]])}]
  set stack_top [expr {max($stack_top, [microns [$box yMax]])}]
}
set band_a_top [microns [[[crx_macro ring 0] getBBox] yMin]]
set halo [lindex $::env(MACRO_PLACE_HALO) 1]

proc band_region {name box patterns} {
  upvar block block dbu dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} continue
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} { utl::error FLW 971 "region $name holds no instance" }
  utl::info FLW 972 [format "region %s: %d instances in (%.1f %.1f) - (%.1f %.1f)" $name $members {*}$box]
}

# A region's rows are closed to every cell outside it, the tree's buffers
# among them, so a strip across the middle of band A stays free for the
# clock and repair buffers of the registers there.
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set band_a_bottom [expr {$stack_top + $halo}]
set band_a_upper [expr {$band_a_top - $halo}]
set middle [expr {($band_a_bottom + $band_a_upper) / 2.0}]
set free_strip 20.0
set ring_patterns {u_ring.u_ring0.* u_ring.u_ring1.* u_ring.u_ring2.* u_ring.u_ring3.*}
band_region band_a [list $core_x0 $band_a_bottom $core_x1 [expr {$middle - $free_strip / 2.0}]] $ring_patterns
set region [lindex [$block getRegions] end]
odb::dbBox_create $region {*}[lmap value [list $core_x0 [expr {$middle + $free_strip / 2.0}] $core_x1 $band_a_upper] { expr {round($value * $dbu)} }]

# Synthesis names plain logic _NNNN_, so it matches no unit. Such a cell
# joins band A when more of its neighbours, over nets of a dozen pins or
# fewer, are in band A or are rings 0 to 3 than elsewhere; clocks, resets
# and scan enable are left out.
set group [lindex [$block getGroups] 0]
set members [dict create]
foreach inst [$group getInsts] { dict set members [$inst getName] 1 }
foreach index {0 1 2 3} { dict set members [[crx_macro ring $index] getName] 1 }
set joined 0
for {set round 0} {$round < 3} {incr round} {
  set added {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed] || [dict exists $members [$inst getName]]} continue
    set inside 0
    set outside 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        if {[dict exists $members [[$other getInst] getName]]} { incr inside } else { incr outside }
      }
    }
    if {$inside > $outside} { lappend added $inst }
  }
  if {![llength $added]} break
  foreach inst $added {
    $group addInst $inst
    dict set members [$inst getName] 1
  }
  incr joined [llength $added]
}
utl::info FLW 973 "$joined cells joined band A in $round rounds; [llength [$group getInsts]] cells in band A"
