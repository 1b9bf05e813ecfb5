# one corner per session: with several loaded, every view would take the
# slow corner's clock-to-output and hide hold misses at the chip
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(CORE_DB)

# scan_en stays free so that the view keeps the shift arcs, and the
# constraints carry no driving cell, which the model would count into
# every arc
set ::scan_enable_free 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name crx_core_$::env(VIEW_CORNER) -cell_name crx_core $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
