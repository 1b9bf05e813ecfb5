read_db $::env(DATABASE)
source [file join [file dirname [info script]] macros.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the stacked ring rows, rings 2 to 5
set stack_bottom 1e12
set stack_top -1e12
foreach index {2 3 4 5} {
  set box [[crx_macro ring $index] getBBox]
  set stack_bottom [expr {min($stack_bottom, [$box yMin])}]
  set stack_top [expr {max($stack_top, [$box yMax])}]
}

proc pin_y {iterm} {
  set inst [$iterm getInst]
  if {[$inst isBlock]} {
    lassign [$iterm getAvgXY] found x y
    return $y
  }
  set box [$inst getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

# a net's unit and bus: the named register or memory that drives it, else
# the first named one that it reaches; synthesis names plain logic _NNNN_
proc bus_name {name} {
  regsub -all {\\} $name {} name
  regsub {\$_.*} $name {} name
  regsub {\.u_sram$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[]} name
  return $name
}
proc is_named {inst} {
  set name [$inst getName]
  expr {![regexp {^_[0-9]+_$} $name] && ![regexp {^(rebuffer|max_cap|load_slew|fanout|split|remap|wire|input|output|hold|clkbuf|place)[0-9]+} $name]}
}

# the named registers behind a net of plain logic, up to four cells back
proc source_name {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_named $inst]} { return "from [$inst getName]" }
    if {$depth == 0} { return "" }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "SIGNAL"} continue
      set found [source_name [$input getNet] [expr {$depth - 1}]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

set count 0
set buses [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set above 0
  set below 0
  set driver ""
  set reached ""
  foreach iterm [$net getITerms] {
    set y [pin_y $iterm]
    if {$y > $stack_top} { incr above } elseif {$y < $stack_bottom} { incr below }
    set inst [$iterm getInst]
    if {![is_named $inst]} continue
    if {[$iterm isOutputSignal]} { set driver [$inst getName] } elseif {$reached eq ""} { set reached "to [$inst getName]" }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set y [[$bpin getBBox] yMin]
      if {$y > $stack_top} { incr above } elseif {$y < $stack_bottom} { incr below }
    }
    if {$reached eq ""} { set reached "port [$bterm getName]" }
  }
  if {!$above || !$below} continue
  incr count
  set behind [source_name $net 4]
  if {$driver ne ""} {
    set key [bus_name $driver]
  } elseif {$behind ne ""} {
    set key [bus_name $behind]
  } elseif {$reached ne ""} {
    set key [bus_name $reached]
  } else {
    set key "unnamed logic"
  }
  dict incr buses $key
}

puts [format "CROSSING %d nets have pins both above and below the stacked ring rows (%.2f to %.2f um)" \
  $count [expr {$stack_bottom / double($dbu)}] [expr {$stack_top / double($dbu)}]]
foreach {key value} [lsort -stride 2 -index 1 -integer -decreasing $buses] {
  puts [format "BUS %5d %s" $value $key]
}
