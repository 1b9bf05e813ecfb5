set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 921 "port $name not found" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
set scan_enable [port_net scan_en]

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
  [$twin findITerm SCE] connect $scan_enable
  [$twin findITerm SCD] connect [[$twin findITerm D] getNet]
  incr swapped
}

# flops with a set are scan flops from synthesis on, with their scan pins tied
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfbbp_1"} continue
  foreach pin {SCE SCD} { [$inst findITerm $pin] disconnect }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect [[$inst findITerm D] getNet]
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} { incr plain }
}
utl::info FLW 922 "scan: $swapped flops in scan form, $plain left"
if {$plain} { utl::error FLW 923 "flops without a scan twin remain" }
