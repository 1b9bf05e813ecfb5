foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(DATABASE)

# The constraints as read after the tree, without driving cells, which the
# model would count into every arc. scan_en stays free so that the view
# keeps the shift arcs.
set ::clock_tree_built 1
set ::scan_enable_free 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
read_spef $::env(VIEW_SPEF)

# the model counts the clock's source latency into its arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name crx_core_$::env(VIEW_CORNER) -cell_name crx_core $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
