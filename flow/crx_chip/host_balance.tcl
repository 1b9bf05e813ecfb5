# One corner only: with several loaded, the latency of a generated clock
# mixes them, and the two host clocks would be compared at different ones.
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

source [file join [file dirname [info script]] host_delays.tcl]

# The forwarded clock should leave in the middle of the data. host_clk_q
# drives only its pair, so its tree is shallower than that of host_clk, which
# drives eight pairs and the byte register; its pair's output gate, though,
# is another cell than the data's, because its data are constant. The
# middle of the clock's four output delays is compared with the middle of
# the data's, and dlygate4sd1 cells go in at the root of the earlier clock
# one at a time, each followed by a new reading, while the two middles lie
# more than 0.19 ns apart. Routed and extracted, such a cell with its wire
# takes about 0.38 ns against the 0.23 ns that these placement estimates
# give it, so a cell goes in only where it brings the routed middles closer.
proc middle {values} {
  set values [lsort -real $values]
  expr {([lindex $values 0] + [lindex $values end]) / 2.0}
}
proc host_gap {} {
  set data {}
  set clock {}
  dict for {key delay} [host_output_delays] {
    if {[lindex $key 0] eq "host_clk_out"} { lappend clock $delay } else { lappend data $delay }
  }
  if {[llength $clock] != 4 || [llength $data] != 32} { utl::error FLW 1024 "host output delays not all found" }
  expr {[middle $data] - [middle $clock]}
}

set first_gap [host_gap]
set gap $first_gap
set dbu [$block getDbUnitsPerMicron]
set added {}
while {abs($gap) > 0.19 && [llength $added] < 8} {
  set clock [expr {$gap > 0 ? "host_clk_q" : "host_clk"}]
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  lassign [[$block findInst [get_full_name [get_cells -of_objects $source]]] getLocation] x y
  set delay [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_nets -of_objects $source] \
    -location [list [expr {$x / double($dbu) - 4.0 * ([llength $added] + 1)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${clock}_balance -net_name ${clock}_root]
  lappend added [get_full_name $delay]
  estimate_parasitics -placement
  set gap [host_gap]
}
if {[llength $added]} { set_dont_touch $added }
detailed_placement
utl::info FLW 1023 [format "host data %.3f ns after the forwarded clock, %.3f after %d dlygate4sd1 cells (%s)" \
  $first_gap $gap [llength $added] [join $added " "]]

write_db $::env(RESULT)
