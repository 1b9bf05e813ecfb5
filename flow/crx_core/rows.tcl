set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# rows stop a micron short of the halos above and below a macro, because the
# via stack of the rail beside a halo would otherwise reach into it
cut_rows -halo_width_x $halo_x -halo_width_y [expr {$halo_y + 1.0}]

# halos, set after the rows are cut so that the rows keep their own margin
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set x [expr {round($halo_x * $dbu)}]
  set y [expr {round($halo_y * $dbu)}]
  odb::dbBox_create $inst $x $y $x $y
}
