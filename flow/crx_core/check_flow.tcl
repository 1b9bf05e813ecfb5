define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(DATABASE)
set block [ord::get_db_block]
set faults {}

# constraints of the mode: every name matches, every endpoint is constrained
with_output_to_variable sdc_log { read_sdc $::env(SDC) }
puts $sdc_log
foreach line [split $sdc_log \n] {
  if {[regexp {not found|does nothing|matches nothing} $line]} { lappend faults "sdc: $line" }
}
with_output_to_variable setup_log { check_setup -verbose }
puts $setup_log
foreach line [split $setup_log \n] {
  if {[regexp {^Warning} $line]} { lappend faults "check_setup: $line" }
}

# macros: fixed, upright or mirrored, on the grid, inside the core, apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend faults "macro $name is [$inst getPlacementStatus]" }
  if {[$inst getOrient] ni {R0 MX MY R180}} { lappend faults "macro $name is turned ([$inst getOrient])" }
  lassign [$inst getLocation] x y
  if {$x % 5 || $y % 5} { lappend faults "macro $name is off the manufacturing grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name leaves the core"
  }
  foreach {other other_box} $macros {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and $other overlap"
    }
  }
  lappend macros $name $box
}
if {[llength $macros] != 20} { lappend faults "[expr {[llength $macros] / 2}] macros, 10 expected" }

# supplies: every supply pin on its net, and each net one grid
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 5} { lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
  }
}
if {$loose > 5} { lappend faults "$loose supply pins in all are unconnected" }

# before legalisation the cells do not sit on the rails yet, so only the grid
# itself is checked
set grid_options [expr {$::env(LEGAL) ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net {*}$grid_options } message]} { lappend faults "grid $net: $message" }
}

foreach fault $faults { puts "FAIL $fault" }
if {[llength $faults]} {
  puts "check_flow: [llength $faults] faults"
  exit 1
}
puts "check_flow: PASS"
