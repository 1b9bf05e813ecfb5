# One corner per session: with several loaded, a generated clock's latency
# mixes them, and the host figures would set slow data against a fast clock.
read_db $::env(DATABASE)

# Extraction comes before the libraries: with the I/O cells' Liberty loaded
# it puts 1.5 pF on the pad pin of every I/O cell, whose own capacitance
# that Liberty already holds (0.22 pF).
if {$::env(PARASITICS) eq "extracted"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source [file join [file dirname [info script]] extract.tcl]
}

foreach lib $::env(FIGURE_LIBS) { read_liberty $lib }
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] parasitics.tcl]
set corner $::env(CORNER)

# targets, in ns; FIGURE_LIMITS="name=value ..." replaces any of them
set limits [dict create \
  adc_insertion 3.5 adc_skew 0.5 adc_data_spread 0.8 adc_setup 0.0 adc_hold 0.0 \
  host_spread 1.0 core_insertion 3.5]
if {[info exists ::env(FIGURE_LIMITS)]} {
  foreach item $::env(FIGURE_LIMITS) {
    lassign [split $item =] name value
    if {![dict exists $limits $name]} { puts "FAIL unknown target $name" ; exit 1 }
    dict set limits $name $value
  }
}

set failures 0
proc figure {name value limit kind} {
  global corner failures
  if {$value eq ""} {
    puts [format "FIGURE %-5s %-28s %8s  FAIL (not measured)" $corner $name -]
    incr failures
    return
  }
  set pass [expr {$kind eq "max" ? $value <= $limit : $value >= $limit}]
  if {!$pass} { incr failures }
  puts [format "FIGURE %-5s %-28s %8.3f  %s %.3f  %s" $corner $name $value \
    [expr {$kind eq "max" ? "<=" : ">="}] $limit [expr {$pass ? "pass" : "FAIL"}]]
}

proc spread {values} {
  if {![llength $values]} { return "" }
  set values [lsort -real $values]
  expr {[lindex $values end] - [lindex $values 0]}
}

proc largest {values} {
  if {![llength $values]} { return "" }
  lindex [lsort -real $values] end
}

proc smallest {values} {
  if {![llength $values]} { return "" }
  lindex [lsort -real $values] 0
}

proc register {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} { return "" }
  return $cells
}

# adc capture trees
# A capture flop's clock arrives from the rising edge of the pin (I) or from
# its falling edge through the inverter (Q). The falling edge stands half a
# period after the rising one, far beyond any latency, which tells the two
# apart; each is counted from its own edge.
foreach lane {0 1 2} {
  set clock [get_clocks adc_clk$lane]
  set half [expr {[get_property $clock period] / 2.0}]
  set latencies {}
  set flops {}
  foreach kind {capture_i capture_q} {
    for {set bit 0} {$bit < 8} {incr bit} {
      set flop [register "u_lane$lane.u_capture.$kind\\\[$bit\\\]*"]
      if {$flop eq ""} { puts "no $kind\[$bit\] in lane $lane" ; continue }
      lappend flops $flop
      set arrival [get_property [get_pins -of_objects $flop -filter "name == CLK"] arrival_max_rise]
      if {$arrival >= $half} { set arrival [expr {$arrival - $half}] }
      lappend latencies $arrival
      puts [format "ADC_CLOCK %-5s lane %d %s\[%d\] %.3f" $corner $lane $kind $bit $arrival]
    }
  }
  if {[llength $latencies] != 16} { set latencies {} }
  figure "adc$lane\_insertion" [largest $latencies] [dict get $limits adc_insertion] max
  figure "adc$lane\_skew" [spread $latencies] [dict get $limits adc_skew] max

  # pad to capture flop, both edges of every data pin into both flops
  set delays {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set port [get_ports "adc_d$lane\\\[$bit\\\]"]
    foreach edge {-rise_from -fall_from} {
      foreach flop $flops {
        if {![string match "*capture_?\\\[$bit\\\]*" [get_full_name $flop]]} continue
        set path [lindex [find_timing_paths -path_delay max $edge $port \
          -to [get_pins -of_objects $flop -filter "name == D"]] 0]
        if {$path eq ""} continue
        set points [get_property $path points]
        lappend delays [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      }
    }
  }
  if {[llength $delays] != 32} { set delays {} }
  puts [format "ADC_DATA %-5s lane %d %d delays %.3f to %.3f" $corner $lane [llength $delays] \
    [expr {[llength $delays] ? [smallest $delays] : 0}] [expr {[llength $delays] ? [largest $delays] : 0}]]
  figure "adc$lane\_data_spread" [spread $delays] [dict get $limits adc_data_spread] max

  # capture slack at the pads
  set ports [get_ports "adc_d$lane\[*\]"]
  set setup [lindex [find_timing_paths -path_delay max -from $ports] 0]
  set hold [lindex [find_timing_paths -path_delay min -from $ports] 0]
  figure "adc$lane\_setup_slack" [expr {$setup eq "" ? "" : [get_property $setup slack]}] [dict get $limits adc_setup] min
  figure "adc$lane\_hold_slack" [expr {$hold eq "" ? "" : [get_property $hold slack]}] [dict get $limits adc_hold] min

  # the same at each edge: I flops on the rising edge, Q flops on the falling one
  foreach {kind edge} {capture_i rise capture_q fall} {
    set pins [get_pins -of_objects [get_cells "u_lane$lane.u_capture.$kind*"] -filter "name == D"]
    set setup [lindex [find_timing_paths -path_delay max -from $ports -to $pins] 0]
    set hold [lindex [find_timing_paths -path_delay min -from $ports -to $pins] 0]
    figure "adc$lane\_${edge}_setup_slack" [expr {$setup eq "" ? "" : [get_property $setup slack]}] [dict get $limits adc_setup] min
    figure "adc$lane\_${edge}_hold_slack" [expr {$hold eq "" ? "" : [get_property $hold slack]}] [dict get $limits adc_hold] min
  }
}

# host port
source [file join [file dirname [info script]] host_delays.tcl]
set host_delays [host_output_delays]
dict for {key delay} $host_delays {
  puts [format "HOST %-5s %-14s out %-4s from %-4s %.3f" $corner {*}$key $delay]
}
set host_delays [dict values $host_delays]
if {[llength $host_delays] != 36} {
  puts "HOST $corner [llength $host_delays] of 36 delays found"
  set host_delays {}
}
figure host_spread [spread $host_delays] [dict get $limits host_spread] max

# Core tree at the chip level: every core_clk register here, and crx_core's
# own registers, which its view gives as the clock pin's arrival plus the
# block's shortest and longest clock tree paths at the pin's slew.
proc block_tree_path {lib kind slew} {
  set text [read [set file [open $lib]]]
  close $file
  set pin [string first {pin("core_clk")} $text]
  set arc [string first "timing_type : ${kind}_clock_tree_path;" $text $pin]
  if {$pin < 0 || $arc < 0} { return "" }
  regexp {template_2\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]*)"\)} $text -> index
  regexp {cell_rise\(template_2\) \{\s*values\("([^"]*)"\)} [string range $text $arc end] -> values
  set index [split $index ,]
  set values [split $values ,]
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

set core_arrivals {}
set host_pins [all_registers -clock {host_clk host_clk_q} -clock_pins]
foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
  if {[lsearch -exact $host_pins $pin] >= 0 || [get_full_name $pin] eq "u_core/core_clk"} continue
  lappend core_arrivals [get_property $pin arrival_max_rise]
}
set chip_range [list [smallest $core_arrivals] [largest $core_arrivals]]
set core_pin [get_pins u_core/core_clk]
set core_pin_arrival [get_property $core_pin arrival_max_rise]
set core_pin_slew [get_property $core_pin slew_max_rise]
set block_view [lsearch -inline $::env(FIGURE_LIBS) *crx_core_*.lib]
set block_range {}
foreach kind {min max} {
  set path [block_tree_path $block_view $kind $core_pin_slew]
  if {$path eq ""} { puts "CORE $corner no ${kind}_clock_tree_path in $block_view" ; set core_arrivals {} ; break }
  lappend block_range [expr {$core_pin_arrival + $path}]
}
if {[llength $block_range] == 2} { lappend core_arrivals {*}$block_range }
puts [format "CORE %-5s %d chip registers %.3f to %.3f, crx_core pin %.3f (slew %.3f), its registers %s" $corner \
  [llength $core_arrivals] {*}$chip_range $core_pin_arrival $core_pin_slew \
  [join [lmap value $block_range { format %.3f $value }] " to "]]
if {[llength $core_arrivals] < 3} { set core_arrivals {} }
figure core_insertion [largest $core_arrivals] [dict get $limits core_insertion] max

# The view's shortest tree path is that of the root gates' enable registers
# on the ungated trunk, so the skew here is only printed. Flat timing judges
# it from every register of both levels, those registers left out.
if {[llength $core_arrivals]} {
  puts [format "CORE %-5s skew %.3f through the view, judged by flat timing" $corner [spread $core_arrivals]]
}

if {$failures} {
  puts "FIGURES $corner: $failures failed"
  exit 1
}
puts "FIGURES $corner: all met"
