set block [ord::get_db_block]

# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# the ring of pad sites: bond pads and seal ring take the outer 140 um
set pad_depth 180.0
make_fake_io_site -name crx_pad_site -width 1 -height $pad_depth
make_fake_io_site -name crx_corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site crx_pad_site -vertical_site crx_pad_site -corner_site crx_corner_site \
  -offset $::env(CRX_PAD_OFFSET)

# the pad cell on a port's net
proc signal_pad {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} { utl::error FLW 941 "no port $port" }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { return [$inst getName] }
  }
  utl::error FLW 942 "no pad cell on port $port"
}

# a supply pad of one kind on one side, by its master and name
proc supply_pad {kind side index} {
  set masters {vdd sg13g2_IOPadVdd vss sg13g2_IOPadVss iovdd sg13g2_IOPadIOVdd iovss sg13g2_IOPadIOVss}
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne [dict get $masters $kind]} continue
    if {[string match "*_${side}*" [$inst getName]]} { lappend found [$inst getName] }
  }
  set found [lsort -dictionary $found]
  if {$index >= [llength $found]} { utl::error FLW 943 "no $kind pad number $index on the $side side" }
  lindex $found $index
}

proc bus_pads {bus bits} {
  lmap bit $bits { signal_pad "$bus\[$bit\]" }
}

# lane pads: each clock in the middle of its eight data pads
proc lane_pads {lane} {
  concat [bus_pads adc_d$lane {0 1 2 3}] [signal_pad adc_clk$lane] [bus_pads adc_d$lane {4 5 6 7}]
}

# West and east rows run from the south corner northward, south and north
# rows from the west corner eastward. Core supplies sit between the groups
# and pad supplies at the ends.
set west [concat \
  [supply_pad iovss west 0] [lane_pads 0] [supply_pad vdd west 0] [supply_pad vss west 0] \
  [lane_pads 1] [supply_pad iovdd west 0]]
set south [concat \
  [supply_pad iovss south 0] [lane_pads 2] [supply_pad vdd south 0] [supply_pad vss south 0] \
  [signal_pad spi_clk] [signal_pad spi_cs_n] [signal_pad spi_mosi] [signal_pad spi_miso] \
  [supply_pad iovdd south 0]]
set east [concat \
  [supply_pad iovdd east 0] [supply_pad iovss east 0] [supply_pad vdd east 0] \
  [bus_pads host_d {0 1 2 3}] [signal_pad host_clk_out] [bus_pads host_d {4 5 6 7}] \
  [supply_pad vss east 0] [supply_pad iovss east 1] [supply_pad iovdd east 1]]
set north [concat \
  [supply_pad iovdd north 0] [supply_pad vdd north 0] \
  [signal_pad core_clk] [signal_pad rst_n] [signal_pad test_mode] [signal_pad scan_en] \
  [bus_pads scan_in {0 1 2 3 4}] [bus_pads scan_out {0 1 2 3 4}] \
  [supply_pad vss north 0] [supply_pad iovss north 0]]

# A side between its corners holds as many pads as leave a gap of at least
# 1 um (the narrowest filler) beside each; the pads are spread evenly, so the
# gaps take the I/O fillers.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set side_length [expr {([$die xMax] - [$die xMin]) / double($dbu) - 2.0 * ($::env(CRX_PAD_OFFSET) + $pad_depth)}]
set slots [expr {int(floor(($side_length - 1.0) / 81.0))}]
foreach {row pads} [list IO_WEST $west IO_SOUTH $south IO_EAST $east IO_NORTH $north] {
  if {[llength $pads] > $slots} {
    utl::error FLW 944 "$row holds [llength $pads] pads, $slots fit"
  }
  utl::info FLW 945 "$row: [llength $pads] pads in $slots slots"
  place_pads -row $row $pads
}

place_corners sg13g2_Corner

# fillers, widest first; the gaps leave at least one beside every pad, so no
# supply pad abuts another
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row {*}$fillers
}

# the pad ring's supply rails join by abutment
connect_by_abutment

# bond pads outside each pad cell, in the seal ring's offset, and the chip's
# ports on them
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { lappend pads [$inst getName] }
}
set bond_size 70.0
place_bondpad -bond bondpad_70x70 -offset [list [expr {(80.0 - $bond_size) / 2.0}] [expr {-$bond_size}]] $pads

# The ports go on the bond pads alone. The I/O cells' own pad pins, which
# the bond pads meet edge to edge, would give each port a second pin, and
# the router's checker takes a port of one pin only.
place_io_terminals IO_BOND_*/pad

remove_io_rows
