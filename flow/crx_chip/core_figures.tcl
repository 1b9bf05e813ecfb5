read_db $::env(CORE_DB)

# crx_core's own cells without fill, and its memories
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * double([$master getHeight]) / 1e6}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $size}]
  } elseif {![regexp {fill|decap} [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $size}]
  }
}
puts [format "CORE_FIGURES %d %.0f %.0f" $cells $cell_area $macro_area]
