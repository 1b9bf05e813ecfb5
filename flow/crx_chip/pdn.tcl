# supplies of cells, pads and the core
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rings on TopMetal1 and TopMetal2 in the gap between the core and the pads,
# fed by the VDD and VSS pads. Metal1 rails reach the rings, and TopMetal2
# straps cross the whole core, where they land on crx_core's TopMetal1 pins.
# The two rings run side by side around the whole core, 10 um wide, so they
# stand 5.0 um apart, the kit's rule TM2.bR for TopMetal2 lines wider than
# 5.0 um over a run of more than 50 um; the outer ring keeps clear of the
# pads' inner edge, 320 um from the die edge.
define_pdn_grid -name chip_grid -voltage_domains CORE
add_pdn_ring -grid chip_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 2.0 -connect_to_pads
add_pdn_stripe -grid chip_grid -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid chip_grid -layer TopMetal1 -width 6.0 -pitch 60.0 -offset 30.0 -extend_to_core_ring
add_pdn_stripe -grid chip_grid -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 30.0 -extend_to_core_ring
add_pdn_connect -grid chip_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid chip_grid -layers {TopMetal1 TopMetal2}

# crx_core joins the grid only through its own TopMetal1 straps
define_pdn_grid -name core_block -macro -cells crx_core
add_pdn_connect -grid core_block -layers {TopMetal1 TopMetal2}
