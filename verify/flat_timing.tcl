set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

# targets, in ns; FLAT_LIMITS="name=value ..." replaces any of them
set limits [dict create setup_wns 0.0 setup_tns 0.0 hold_wns 0.0 hold_tns 0.0 \
  core_insertion 3.5 core_skew 0.7]
foreach item $::env(FLAT_LIMITS) {
  lassign [split $item =] name value
  if {![dict exists $limits $name] || ![string is double -strict $value]} {
    puts "FLAT FAIL unknown target $item"
    exit 1
  }
  dict set limits $name $value
}

set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC) \
  $::env(FLAT_CHIP_SPEF) $::env(FLAT_CORE_SPEF)]
foreach file $inputs {
  if {![file readable $file]} {
    puts "FLAT FAIL missing input $file"
    exit 1
  }
}

# both levels, crx_core by its netlist
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
link_design crx_chip
if {[get_property [get_cells u_core] is_hierarchical] != 1} {
  puts "FLAT FAIL u_core is not linked to its netlist"
  exit 1
}

read_spef $::env(FLAT_CHIP_SPEF)
read_spef -path u_core $::env(FLAT_CORE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set failures 0
proc figure {name value limit kind} {
  global corner mode failures
  if {$value eq "" || ![string is double -strict $value]} {
    puts [format "FIGURE %-5s %-5s %-16s %10s  FAIL (not measured)" $mode $corner $name -]
    incr failures
    return
  }
  if {$limit eq ""} {
    puts [format "FIGURE %-5s %-5s %-16s %10s" $mode $corner $name $value]
    return
  }
  set pass [expr {$kind eq "max" ? $value <= $limit : $value >= $limit}]
  if {!$pass} { incr failures }
  puts [format "FIGURE %-5s %-5s %-16s %10.3f  %s %.3f  %s" $mode $corner $name $value \
    [expr {$kind eq "max" ? "<=" : ">="}] $limit [expr {$pass ? "pass" : "FAIL"}]]
}

# parasitics annotation
report_parasitic_annotation

# setup and hold over both levels
foreach {kind path_delay} {setup max hold min} {
  set wns [sta::worst_slack -$path_delay]
  set tns [sta::total_negative_slack -$path_delay]
  if {[string is double -strict $wns] && abs($wns) > 1e6} { set wns "" }
  figure ${kind}_wns $wns [dict get $limits ${kind}_wns] min
  figure ${kind}_tns $tns [dict get $limits ${kind}_tns] min
  figure ${kind}_violations [sta::endpoint_violation_count $path_delay] "" min
  report_checks -path_delay $path_delay -group_path_count 3 -format end -digits 3
  report_checks -path_delay $path_delay -digits 3 -fields {slew cap fanout}
}

# Core tree from the core_clk pad: every rising-edge core_clk register and
# memory clock pin of both levels. The host clocks share the root and are
# left out. Shift mode runs every clock through the test muxes, so the tree
# is judged in the functional mode alone.
if {$::env(FLAT_TREE)} {
  set host_pins {}
  foreach clock {host_clk host_clk_q} {
    if {[llength [get_clocks -quiet $clock]]} {
      set host_pins [concat $host_pins [all_registers -clock $clock -clock_pins]]
    }
  }
  set sinks {}
  # The root gates' enable registers sit on the ungated trunk so that their launch and the
  # gate's capture share the early clock; they are early by design and are not sinks of the tree.
  set trunk_registers 0
  foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
    if {[lsearch -exact $host_pins $pin] >= 0} continue
    if {[string match */gate_enable* [get_full_name $pin]]} {
      incr trunk_registers
      continue
    }
    dict set sinks [get_full_name $pin] $pin
  }
  puts "CLOCK $corner $trunk_registers root-gate enable registers on the trunk left out"
  set macro_pins 0
  foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    # the memories' BIST clocks are tied off
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      if {[string match *BIST* [get_full_name $pin]]} continue
      incr macro_pins
      dict set sinks [get_full_name $pin] $pin
    }
  }
  set arrivals {}
  set levels {}
  set chip_count 0
  set core_count 0
  set latest ""
  set earliest ""
  dict for {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      puts "CLOCK $corner no arrival at $name"
      continue
    }
    lappend arrivals $arrival
    set level [expr {[string match u_core/* $name] ? "crx_core" : "crx_chip"}]
    dict lappend levels $level $arrival
    if {$level eq "crx_core"} { incr core_count } else { incr chip_count }
    if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival $name] }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival $name] }
  }
  puts [format "CLOCK %-5s %-5s %d pins (chip %d, crx_core %d, of them %d memory pins)" $mode $corner \
    [llength $arrivals] $chip_count $core_count $macro_pins]
  if {$chip_count == 0 || $core_count == 0 || $macro_pins == 0} {
    puts "CLOCK $corner a level or the memories have no core_clk sink"
    set arrivals {}
  }
  set insertion ""
  set skew ""
  if {[llength $arrivals]} {
    set sorted [lsort -real $arrivals]
    set insertion [lindex $sorted end]
    set skew [expr {[lindex $sorted end] - [lindex $sorted 0]}]
    puts [format "CLOCK %-5s %-5s earliest %.3f %s" $mode $corner {*}$earliest]
    puts [format "CLOCK %-5s %-5s latest %.3f %s" $mode $corner {*}$latest]
    dict for {level values} $levels {
      set values [lsort -real $values]
      puts [format "CLOCK %-5s %-5s %s from %.3f to %.3f" $mode $corner $level [lindex $values 0] [lindex $values end]]
    }
  }
  figure core_insertion $insertion [dict get $limits core_insertion] max
  figure core_skew $skew [dict get $limits core_skew] max
}

if {$failures} {
  puts "FLAT $mode $corner: $failures failed"
  exit 1
}
puts "FLAT $mode $corner: all met"
