set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width 0.48
set row_height 3.78

proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# the hardened core, by its master
set cores {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [[$inst getMaster] getName] eq "crx_core"} { lappend cores $inst }
}
if {[llength $cores] != 1} { utl::error FLW 951 "[llength $cores] instances of crx_core, 1 expected" }
set core_inst [lindex $cores 0]

# crx_core in the middle of the core area, upright, on the site and row grid
# so that its pins stay on the routing tracks
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set block_width [microns [[$core_inst getMaster] getWidth]]
set block_height [microns [[$core_inst getMaster] getHeight]]
set x [expr {$core_x0 + round(($core_x1 - $core_x0 - $block_width) / 2.0 / $site_width) * $site_width}]
set y [expr {$core_y0 + floor(($core_y1 - $core_y0 - $block_height) / 2.0 / $row_height) * $row_height}]
place_macro -macro_name [$core_inst getName] -location [list $x $y] -orientation R0 -exact
$core_inst setPlacementStatus FIRM

set west [expr {$x - $core_x0}]
set south [expr {$y - $core_y0}]
set east [expr {$core_x1 - $x - $block_width}]
set north [expr {$core_y1 - $y - $block_height}]
utl::info FLW 952 [format "crx_core at (%.2f, %.2f); channels west %.2f, south %.2f, east %.2f, north %.2f um" \
  $x $y $west $south $east $north]

# the stock macro step runs its placer after this script; the one macro is
# fixed by now
proc rtl_macro_placer {args} {
  utl::info FLW 953 "crx_core placed by the floorplan script"
}

# Units of the chip go into the channel beside their pads, each by a region.
# Two units that share a channel split it midway between their pads; a unit
# alone on its side gets the span of its pads. Only registers keep their
# unit's name after synthesis, so the regions hold those and the logic
# follows them.
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set channels [dict create \
  west [list $core_x0 [expr {$x - $halo}]] \
  east [list [expr {$x + $block_width + $halo}] $core_x1] \
  south [list $core_y0 [expr {$y - $halo}]] \
  north [list [expr {$y + $block_height + $halo}] $core_y1]]

# the pad cell on a port's net
proc port_pad {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} { utl::error FLW 958 "no port $port" }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { return [$iterm getInst] }
  }
  utl::error FLW 959 "no pad cell on port $port"
}

# the span of a set of pads along their side, in microns
proc pad_span {side ports} {
  set low 1e9
  set high -1e9
  foreach port $ports {
    set box [[port_pad $port] getBBox]
    if {$side in {west east}} {
      set low [expr {min($low, [microns [$box yMin]])}]
      set high [expr {max($high, [microns [$box yMax]])}]
    } else {
      set low [expr {min($low, [microns [$box xMin]])}]
      set high [expr {max($high, [microns [$box xMax]])}]
    }
  }
  list $low $high
}

proc unit_region {name side low high patterns} {
  upvar block block channels channels
  lassign [dict get $channels $side] near far
  if {$side in {west east}} {
    set box [list $near $low $far $high]
  } else {
    set box [list $low $near $high $far]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * [$block getDbUnitsPerMicron])} }]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} { utl::error FLW 954 "region $name holds no instance" }
  utl::info FLW 955 [format "region %s: %d instances in (%.1f %.1f) - (%.1f %.1f)" $name $members {*}$box]
}

proc bits {bus count} {
  set names {}
  for {set bit 0} {$bit < $count} {incr bit} { lappend names "$bus\[$bit\]" }
  return $names
}

set lane0 [pad_span west [concat [bits adc_d0 8] adc_clk0]]
set lane1 [pad_span west [concat [bits adc_d1 8] adc_clk1]]
set west_split [expr {([lindex $lane0 1] + [lindex $lane1 0]) / 2.0}]
unit_region lane0 west $core_y0 $west_split {u_lane0.*}
unit_region lane1 west $west_split $core_y1 {u_lane1.*}

set lane2 [pad_span south [concat [bits adc_d2 8] adc_clk2]]
set spi [pad_span south {spi_clk spi_cs_n spi_mosi spi_miso}]
set south_split [expr {([lindex $lane2 1] + [lindex $spi 0]) / 2.0}]
unit_region lane2 south $core_x0 $south_split {u_lane2.*}
unit_region spi south $south_split $core_x1 {u_spi.*}

unit_region host east {*}[pad_span east [concat [bits host_d 8] host_clk_out]] {u_host_tx.*}
unit_region clocks north {*}[pad_span north {core_clk rst_n test_mode scan_en}] {u_clk_rst.*}

# Synthesis names plain logic _NNNN_, and the registers at the core boundary
# after the chip's own signals, so neither matches a unit. Left free, the
# placer spreads them from the middle of the block to whichever side is
# nearest, up to 1.8 mm from the logic they serve, and the channels then
# overflow. Each joins the unit that most of its neighbours belong to, over
# nets of a dozen pins or fewer; clocks, resets and scan enable belong to no
# unit and are left out.
set group_of [dict create]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] { dict set group_of [$inst getName] $group }
}
set joined 0
for {set round 0} {$round < 50} {incr round} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed] || [dict exists $group_of [$inst getName]]} continue
    set tally [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} continue
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {[dict exists $group_of $name]} { dict incr tally [dict get $group_of $name] }
      }
    }
    if {![dict size $tally]} continue
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $tally] 0]
    $best addInst $inst
    dict set group_of [$inst getName] $best
    incr joined
    set changed 1
  }
  if {!$changed} break
}
set free 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![$inst isFixed] && ![dict exists $group_of [$inst getName]]} { incr free }
}
utl::info FLW 960 "$joined cells joined the unit of their neighbours in $round rounds; $free stay free"
foreach group [$block getGroups] {
  utl::info FLW 963 "unit [$group getName]: [llength [$group getInsts]] instances"
}
