foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)

puts "VIEWS read_sdc begin"
read_sdc $::env(VIEW_SDC)
puts "VIEWS read_sdc end"
