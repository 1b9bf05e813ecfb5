# gatesyn tools/synth_eco.tcl: the logic of a layout ECO, as tools/synth.tcl maps crx_core
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set kit $::env(PLATFORM_DIR)

set_thread_count $::env(SYNTH_THREADS)

read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $kit/lef/sg13g2_tech.lef
read_lef -library $kit/lef/sg13g2_stdcell.lef

# cells kept for layout, as for crx_core
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_sighold sg13g2_lgcp_1 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers stay as written; the ports join existing nets, so they get no buffers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_port_buffer -none
set_layout_estimate -no_port_buffers

read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc $::env(SYNTH_SDC)

synthesize -effort high -stages $out_dir/stages

write_netlist -flat $out_dir/$top.v
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 5 > $out_dir/paths.txt
