set ::crx_macro_masters {
  win RM_IHPSG13_1P_64x64_c2_bm_bist
  state RM_IHPSG13_2P_256x32_c2_bm_bist
  ring RM_IHPSG13_1P_256x64_c2_bm_bist
}

# the macros of one kind in name order, so that u_ring0 comes first and a
# pipe's memory follows its pipe number
proc crx_macros {kind count} {
  set master [dict get $::crx_macro_masters $kind]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
  }
  if {[llength $found] != $count} {
    utl::error FLW 901 "[llength $found] instances of $master, $count expected"
  }
  lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

proc crx_macro {kind index} {
  set counts {win 2 state 2 ring 6}
  lindex [crx_macros $kind [dict get $counts $kind]] $index
}
