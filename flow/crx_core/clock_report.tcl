foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }
read_db $::env(DATABASE)

# the project's constraints as read after the tree, so that any corner can
# load them
set ::clock_tree_built 1
set ::scan_enable_free 1
source $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(PARASITICS) eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(CLOCK_SPEF)
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

set corner $::env(CLOCK_CORNER)
set clock core_clk
set targets [dict create \
  insertion $::env(CLOCK_INSERTION_MAX) \
  skew $::env(CLOCK_SKEW_MAX) \
  macro_leaf $::env(CLOCK_MACRO_LEAF_MAX) \
  gate_trunk $::env(CLOCK_GATE_TRUNK_MAX)]
set faults {}

# early and late arrival of the rising edge at a clock pin, taken midway as
# sign-off does; empty when the pin is not reached
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} { return {} }
  if {abs($late) > 1e6 || abs($early) > 1e6} { return {} }
  list $early $late [expr {($early + $late) / 2.0}]
}

proc is_macro {inst} {
  expr {[get_property $inst is_macro] || [get_property $inst is_memory]}
}

# the register that drives a pin, through buffers and inverters
proc driving_register {pin} {
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return {} }
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} { return {} }
    set inst [$driver instance]
    if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
      set pin [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
      continue
    }
    if {[get_property $inst is_sequential]} { return $inst }
    return {}
  }
}

# the root gates and the registers that drive their enables; both sit on the
# trunk on purpose, so they are held to each other and not to the leaves
set gates [get_cells -quiet -filter "is_clock_gate == 1" *]
set enable_registers {}
foreach gate $gates {
  set register [driving_register [get_pins [get_full_name $gate]/GATE]]
  if {$register ne ""} { dict set enable_registers [get_full_name $register] [get_full_name $gate] }
}

# sinks: register clock pins and the macros' clock pins
set sinks {}
set macros {}
set register_count 0
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  if {[dict exists $enable_registers [get_full_name $inst]]} continue
  dict set sinks [get_full_name $pin] $pin
  if {[is_macro $inst]} {
    dict lappend macros [get_full_name $inst] $pin
  } else {
    incr register_count
  }
}
if {$register_count == 0} { lappend faults "no register is reached by $clock" }
if {[dict size $macros] == 0} { lappend faults "no macro clock pin is reached by $clock" }

set unreached 0
set times {}
dict for {name pin} $sinks {
  set found [arrival $pin]
  if {![llength $found]} {
    incr unreached
    if {$unreached <= 5} { lappend faults "no arrival at $name" }
    continue
  }
  dict set times $name $found
}
if {$unreached} { lappend faults "$unreached clock pins without an arrival" }

# insertion and skew over every sink
set insertion 0.0
set first 1e9
set mid_low 1e9
set mid_high -1e9
dict for {name found} $times {
  lassign $found early late mid
  set insertion [expr {max($insertion, $late)}]
  set first [expr {min($first, $early)}]
  if {$mid < $mid_low} { set mid_low $mid ; set earliest $name }
  if {$mid > $mid_high} { set mid_high $mid ; set latest $name }
}
set skew [expr {$mid_high - $mid_low}]
if {[dict size $times]} {
  puts [format "EARLIEST %.3f %s" $mid_low $earliest]
  puts [format "LATEST %.3f %s" $mid_high $latest]
}

# each memory's clock pin against the registers that take its read data
set macro_leaf 0.0
dict for {macro pins} $macros {
  set readers {}
  foreach out [get_pins -of_objects [get_cells $macro] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $out]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [$load instance]
      if {[is_macro $inst]} continue
      set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
      if {$clock_pin ne "" && [dict exists $times [get_full_name $clock_pin]]} {
        dict set readers [get_full_name $clock_pin] 1
      }
    }
  }
  if {![dict size $readers]} {
    lappend faults "$macro: no read register found"
    continue
  }
  set macro_mid [lindex [dict get $times [get_full_name [lindex $pins 0]]] 2]
  set worst 0.0
  foreach reader [dict keys $readers] {
    set worst [expr {max($worst, abs([lindex [dict get $times $reader] 2] - $macro_mid))}]
  }
  set macro_leaf [expr {max($macro_leaf, $worst)}]
  puts [format "MACRO %-32s clock %.3f read registers %3d apart by up to %.3f ns" \
    $macro $macro_mid [dict size $readers] $worst]
}

# each root gate against the register that drives its enable
set gate_trunk 0.0
foreach gate $gates {
  set gate_name [get_full_name $gate]
  set register ""
  dict for {name driven} $enable_registers { if {$driven eq $gate_name} { set register $name } }
  set gate_clock [arrival [get_pins $gate_name/CLK]]
  if {$register eq "" || ![llength $gate_clock]} {
    lappend faults "$gate_name: enable register or arrival not found"
    continue
  }
  set register_clock [arrival [get_pins $register/CLK]]
  if {![llength $register_clock]} {
    lappend faults "$register: no clock arrival"
    continue
  }
  set offset [expr {[lindex $register_clock 2] - [lindex $gate_clock 2]}]
  set gate_trunk [expr {max($gate_trunk, abs($offset))}]
  puts [format "GATE %-32s clock %.3f enable register %s later by %.3f ns" $gate_name [lindex $gate_clock 2] $register $offset]
}
if {![llength $gates]} { lappend faults "no clock gate found" }

set figures [dict create insertion $insertion skew $skew macro_leaf $macro_leaf gate_trunk $gate_trunk]
puts [format "CLOCK %s %s: %d registers, %d macro pins, first arrival %.3f ns" \
  $corner $clock $register_count [expr {[dict size $sinks] - $register_count}] $first]
dict for {name value} $figures {
  set target [dict get $targets $name]
  set verdict [expr {$value <= $target ? "met" : "MISSED"}]
  puts [format "FIGURE %s %-10s %.3f ns target %.3f %s" $corner $name $value $target $verdict]
  if {$value > $target} { lappend faults "$name $value ns over its target of $target ns" }
}

foreach fault $faults { puts "FAIL $corner $fault" }
if {[llength $faults]} { exit 1 }
puts "clock_report $corner: PASS"
