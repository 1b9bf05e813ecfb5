define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
set tns [total_negative_slack -max -corner slow]
set block [ord::get_db_block]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "FIGURES wns %.3f tns %.3f hold %.3f cells %d area %.0f" [expr {min(0, $setup)}] $tns $hold $cells $area]
puts [format "FIGURES worst_setup %.3f" $setup]

# worst path of each unit, by the first level of the endpoint's name
set worst {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_full_name [get_property $path endpoint]]
  set unit [lindex [split $pin ./] 0]
  if {![regexp {^[ug]_} $unit]} { set unit [expr {[string first / $pin] < 0 ? "ports" : "top"}] }
  if {![dict exists $worst $unit]} { dict set worst $unit [list [get_property $path slack] $pin] }
}
dict for {unit entry} $worst {
  lassign $entry slack pin
  puts [format "UNIT %-12s %8.3f %s" $unit $slack $pin]
}
dict for {unit entry} $worst {
  puts "\n== $unit"
  report_checks -path_delay max -corner slow -to [lindex $entry 1] -fields {fanout cap slew} -format full_clock_expanded -digits 3
}

puts "\n== hold"
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3

puts "\n== check_setup"
check_setup -verbose
