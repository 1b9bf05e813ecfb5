# gatesyn tools/synth.tcl, settings from the environment (see tools/tools.mk)
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set kit $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)

set_thread_count $::env(SYNTH_THREADS)

# slow corner, macros last
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# wires of the process
read_lef -tech $kit/lef/sg13g2_tech.lef
read_lef -library $kit/lef/sg13g2_stdcell.lef
foreach macro $::env(SYNTH_MACROS) {
  read_lef -library $sram/lef/$macro.lef
}

# cells kept for layout
# Scan twins are swapped in by the layout scripts, so synthesis maps plain flops
# only. The kit has no plain flop with a set, so a register that resets to 1
# stores its complement.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_sighold sg13g2_lgcp_1 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers stay as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_wns > $out_dir/wns.txt
report_tns > $out_dir/tns.txt
