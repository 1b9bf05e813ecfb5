set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# scan_en as its pad delivers it to the core side
set pad_scan_en ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set pad [$iterm getInst]
  if {[string match sg13g2_IOPadIn [[$pad getMaster] getName]]} { set pad_scan_en [[$pad findITerm p2c] getNet] }
}
if {$pad_scan_en eq "" || $pad_scan_en eq "NULL"} { utl::error FLW 971 "no scan_en pad output" }

# each flop becomes its scan twin under the same name, loading from its own
# data pin until the chains are stitched
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  foreach {pin net} $connections { [$twin findITerm $pin] connect $net }
  [$twin findITerm SCE] connect $pad_scan_en
  [$twin findITerm SCD] connect [[$twin findITerm D] getNet]
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} { incr plain }
}
utl::info FLW 972 "scan: $swapped flops in scan form, $plain left"
if {$plain} { utl::error FLW 973 "flops without a scan twin remain" }
