foreach lef $::env(VIEW_LEFS) { read_lef $lef }
read_def $::env(VIEW_DEF)
set block [ord::get_db_block]
if {[$block getName] ne $::env(VIEW_TOP)} {
  puts "FAIL the layout is of [$block getName], not $::env(VIEW_TOP)"
  exit 1
}

# netlists without the cells that have no signal pin (fill, taps, fillers, corners)
set used {}
foreach inst [$block getInsts] { dict set used [[$inst getMaster] getName] [$inst getMaster] }
set physical {}
dict for {name master} $used {
  set signals 0
  foreach mterm [$master getMTerms] { incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}] }
  if {!$signals} { lappend physical $name }
}
puts "VIEWS netlists leave out [lsort $physical]"
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEW_PG_NETLIST)

# Parasitics as sign-off extracts them: the kit's nominal rules and the
# technology LEF's cut resistances, in a session that reads the DEF. The
# corners are scaled from this one afterwards.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_SPEF)
