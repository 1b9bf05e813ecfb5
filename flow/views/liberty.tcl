# one corner per session: with several loaded, every view would take the
# slow corner's clock-to-output
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(DATABASE)

# The constraints as read after the tree, without driving cells, which the
# model would count into every arc.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [get_clocks -filter is_virtual==0 *]
read_spef $::env(VIEW_SPEF)

# the model counts the clock's source latency into its arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_TOP)_$::env(VIEW_CORNER) -cell_name $::env(VIEW_TOP) $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
