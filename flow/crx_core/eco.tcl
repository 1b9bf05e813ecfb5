define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(DATABASE)
set_thread_count $::env(THREADS)

# Band A's placement region has held its cells through placement and routing.
# The routed database carries it no further, because OpenROAD's
# check_placement stops with an index error on a region of two boxes.
foreach group [[ord::get_db_block] getGroups] { odb::dbGroup_destroy $group }
foreach region [[ord::get_db_block] getRegions] { odb::dbRegion_destroy $region }
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# routed parasitics, with each corner's capacitance as sign-off takes it
proc read_corner_parasitics {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF)
  foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 $::env(SCALE_SPEF) $::env(SPEF) $::env(SPEF).$corner $factor
    read_spef -corner $corner $::env(SPEF).$corner
  }
}
define_process_corner -ext_model_index 0 X
read_corner_parasitics

set setup_before [worst_slack -max -corner slow]
set hold_before [worst_slack -min -corner fast]
utl::info FLW 961 [format "before: setup %.3f ns at slow, hold %.3f ns at fast" $setup_before $hold_before]

# Only new and resized cells may move, so every other net keeps its wires.
set block [ord::get_db_block]
set status {}
set masters {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

global_route -start_incremental
repair_design -cap_margin 10 -slew_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves
detailed_placement

set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    if {[dict get $status $name] eq "PLACED"} { $inst setPlacementStatus PLACED }
    if {[dict get $masters $name] eq [[$inst getMaster] getName]} continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 962 "$changed new or resized cells, [dict size $touched] nets routed again"
global_route -end_incremental

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(DRC_REPORT) -verbose 0
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

read_corner_parasitics
utl::info FLW 963 [format "after: setup %.3f ns at slow, hold %.3f ns at fast" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
write_db $::env(DATABASE_OUT)
