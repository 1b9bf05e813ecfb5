# gatesyn tools/synth_chip.tcl, settings from the environment (see flow/crx_chip/chip.mk)
set out_dir $::env(SYNTH_OUT)
set kit $::env(PLATFORM_DIR)
set io $::env(IO_DIR)

set_thread_count $::env(SYNTH_THREADS)

# slow corner, the core's view last
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set core_lib [expr {[info exists ::env(CORE_LIB)] ? $::env(CORE_LIB) : ""}]
if {$core_lib ne ""} {
  read_liberty $core_lib
}

read_lef -tech $kit/lef/sg13g2_tech.lef
read_lef -library $kit/lef/sg13g2_stdcell.lef
read_lef -library $io/lef/sg13g2_io.lef
if {[info exists ::env(CORE_LEF)] && $::env(CORE_LEF) ne ""} {
  read_lef -library $::env(CORE_LEF)
}

# cells kept for layout
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sdfrbp* sg13g2_dfrbp_2 sg13g2_sighold sg13g2_lgcp_1 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# the ports meet the pad cells with no buffer between them
set_port_buffer -none

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the hardened core is its Liberty cell when a view is given, else a black box
if {$core_lib ne ""} {
  read_rtl -top crx_chip {*}$::env(SYNTH_FILES)
} else {
  read_rtl -top crx_chip -blackbox crx_core {*}$::env(SYNTH_FILES)
}
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/crx_chip.v
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_wns > $out_dir/wns.txt
report_tns > $out_dir/tns.txt
