foreach lef $::env(NETLIST_LEFS) { read_lef $lef }
read_def $::env(NETLIST_DEF)
# pads of the seal ring, corners and fill carry no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern {bondpad_* sg13g2_Corner sg13g2_Filler*} {
      if {[string match $pattern [$master getName]]} { lappend physical [$master getName] }
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
