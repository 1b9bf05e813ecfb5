# Each port meets its bond pad, and the bond pad its I/O cell, edge to edge,
# with no wire between them, which extraction counts as an open on all 54
# signal pads. It is told to keep its result despite such faults
# (EXTRACT_ARGS), so every other signal net is first checked for routed metal
# here.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
  set others 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(sg13g2_IOPad|bondpad)} [[[$iterm getInst] getMaster] getName]]} { incr others }
  }
  if {$others > 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} {
  puts "FAIL [llength $unrouted] signal nets without routed metal: [lrange $unrouted 0 9]"
  exit 1
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
file mkdir [file dirname $::env(SPEF)]
write_spef $::env(SPEF)
