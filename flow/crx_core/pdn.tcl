# no rows in the central channels of the macro rows: their rails and via
# stacks would take the vertical tracks that the wiring across the rows needs
set block [ord::get_db_block]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set west 0
  set east 0
  foreach macro $macro_boxes {
    if {[$macro yMax] <= [$box yMin] || [$macro yMin] >= [$box yMax]} continue
    if {[$macro xMax] <= [$box xMin]} { set west 1 }
    if {[$macro xMin] >= [$box xMax]} { set east 1 }
  }
  if {$west && $east} {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 961 "$removed rows removed from the central channels"

# supplies of cells and memories
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails under TopMetal1 straps, which are also the block's
# supply pins, so the top joins them from TopMetal2
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -pitch 60.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# memories: their supply pins run upright on Metal4, so Metal5 straps cross them
# and reach up to TopMetal1; the gaps between straps stay free for signals on Metal5
define_pdn_grid -name sram_grid -macro -cells $::env(CRX_MACROS) -grid_over_boundary -halo 0
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
