read_db $::env(DATABASE)

# Extraction comes before the libraries: with the I/O cells' Liberty loaded
# it puts 1.5 pF on the pad pin of every I/O cell, whose own capacitance
# that Liberty already holds (0.22 pF).
if {$::env(PARASITICS) eq "extracted"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source [file join [file dirname [info script]] extract.tcl]
}
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] parasitics.tcl]

# cells of the chip level, without pads, fill and the core block
set area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {fill|decap} [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}

set setup [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
set fast_setup [worst_slack -max -corner fast]
set slow_hold [worst_slack -min -corner slow]
puts [format "STAGE %s wns %.3f tns %.3f hold %.3f fast_wns %.3f slow_hold %.3f cells %d area %.0f" $::env(MODE) \
  [expr {min(0, $setup)}] $tns $hold [expr {min(0, $fast_setup)}] $slow_hold $cells $area]

puts "\n== worst setup, slow"
report_checks -path_delay max -corner slow -digits 3 -group_path_count 2
puts "\n== worst hold, fast"
report_checks -path_delay min -corner fast -digits 3 -group_path_count 2
