# targets; POWER_LIMITS="name=value ..." replaces any of them
set limits [dict create ratio_pct 15.0 annotated_pct 95.0]
foreach item $::env(POWER_LIMITS) {
  lassign [split $item =] name value
  if {![dict exists $limits $name] || ![string is double -strict $value]} {
    puts "POWER FAIL unknown target $item"
    exit 1
  }
  dict set limits $name $value
}

set runs [list idle $::env(POWER_IDLE_ACTIVITY) full $::env(POWER_FULL_ACTIVITY)]
set inputs [concat $::env(POWER_LIBS) $::env(POWER_NETLISTS) $::env(POWER_SDC) \
  $::env(POWER_CHIP_SPEF) $::env(POWER_CORE_SPEF) [dict values $runs]]
foreach file $inputs {
  if {![file readable $file]} {
    puts "POWER FAIL missing input $file"
    exit 1
  }
}

# both levels at the typical corner, crx_core by its netlist
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
foreach netlist $::env(POWER_NETLISTS) { read_verilog $netlist }
link_design crx_chip
read_spef $::env(POWER_CHIP_SPEF)
read_spef -path u_core $::env(POWER_CORE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# The simulator writes the activity of each module's nets, and read_saif
# takes only leaf pins, so every net's pins are annotated here instead.
proc apply_activity {path scope} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {\(DURATION\s+([0-9.eE+]+)\)} $text -> duration] || $duration <= 0} {
    return -code error "no duration in $path"
  }
  regexp {\(TIMESCALE\s+([0-9]+)\s*(fs|ps|ns|us)\)} $text -> scale unit
  set unit_ns [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]
  set window_ns [expr {$duration * $scale * $unit_ns}]

  set stack {}
  set nets 0
  set pins 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
      lappend stack [string map {\\ ""} $name]
      continue
    }
    if {$line eq "(NET"} {
      lappend stack ""
      continue
    }
    if {$line eq ")"} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    if {![regexp {^\((\S+)\s+\(T0\s+(\S+)\)\s+\(T1\s+(\S+)\)\s+\(TX\s+(\S+)\)\s+\(TC\s+(\S+)\)\)$} \
        $line -> name t0 t1 tx tc]} continue
    set here [join [lsearch -all -inline -not -exact $stack ""] /]
    if {$here ne $scope && ![string match $scope/* $here]} continue
    set prefix [string range $here [string length $scope] end]
    set prefix [string trimleft $prefix /]
    set name [string map {\\ ""} $name]
    if {$prefix ne ""} { set name $prefix/$name }
    set net [get_nets -quiet $name]
    if {![llength $net]} continue
    set leaves [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"]
    if {![llength $leaves]} continue
    set known [expr {$t0 + $t1}]
    set duty [expr {$known > 0 ? double($t1) / $known : 0.5}]
    set_power_activity -pins $leaves -density [expr {$tc / $window_ns}] -duty $duty
    incr nets
    incr pins [llength $leaves]
  }
  return [list $nets $pins $window_ns]
}

set failures 0
proc figure {name value limit kind} {
  global failures
  if {$value eq "" || ![string is double -strict $value]} {
    puts [format "FIGURE %-24s %10s  FAIL (not measured)" $name -]
    incr failures
    return
  }
  if {$limit eq ""} {
    puts [format "FIGURE %-24s %10.3f" $name $value]
    return
  }
  set pass [expr {$kind eq "max" ? $value <= $limit : $value >= $limit}]
  if {!$pass} { incr failures }
  puts [format "FIGURE %-24s %10.3f  %s %.3f  %s" $name $value \
    [expr {$kind eq "max" ? "<=" : ">="}] $limit [expr {$pass ? "pass" : "FAIL"}]]
}

set scope $::env(POWER_SCOPE)
set all_pins [llength [get_pins -hierarchical -quiet -filter "is_hierarchical == 0"]]
set groups {Sequential Combinational Clock Macro Pad Total}
foreach {run path} $runs {
  if {[catch {apply_activity $path $scope} result]} {
    puts "POWER FAIL $run: $result"
    exit 1
  }
  lassign $result nets pins window_ns
  puts [format "ACTIVITY %-4s %d nets, %d of %d pins, window %.1f ns" $run $nets $pins $all_pins $window_ns]
  figure ${run}_annotated_pct [expr {$all_pins ? 100.0 * $pins / $all_pins : ""}] \
    [dict get $limits annotated_pct] min

  with_output_to_variable report {report_power -digits 6}
  puts $report
  set found {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total] \
        && $group in $groups && [string is double -strict $total]} {
      dict set found $group [expr {$total * 1e3}]
    }
  }
  foreach group $groups {
    if {![dict exists $found $group]} { dict set found $group "" }
  }
  set standard ""
  if {[string is double -strict [dict get $found Total]] && [string is double -strict [dict get $found Macro]] \
      && [string is double -strict [dict get $found Pad]]} {
    set standard [expr {[dict get $found Total] - [dict get $found Macro] - [dict get $found Pad]}]
  }
  dict set power $run $standard
  figure ${run}_stdcell_mw $standard "" max
  figure ${run}_macro_mw [dict get $found Macro] "" max
  figure ${run}_pad_mw [dict get $found Pad] "" max
  figure ${run}_clock_mw [dict get $found Clock] "" max
}

set ratio ""
if {[string is double -strict [dict get $power idle]] && [string is double -strict [dict get $power full]] \
    && [dict get $power full] > 0} {
  set ratio [expr {100.0 * [dict get $power idle] / [dict get $power full]}]
}
figure idle_full_ratio_pct $ratio [dict get $limits ratio_pct] max

if {$failures} {
  puts "POWER: $failures failed"
  exit 1
}
puts "POWER: all met"
