set period 7.352

create_clock -name core_clk -period $period [get_ports {regs_clk arbiter_clk}]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]

# register outputs in, register data pins out
set_input_delay 1.5 -clock core_clk [get_ports {req_q write_q addr_q[*] wdata_q[*] old_rdata_d[*] det*_valid det*_bin[*]}]
set_output_delay 1.0 -clock core_clk [get_ports {rdata_d[*] in_valid_d[*]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {req_q write_q addr_q[*] wdata_q[*] old_rdata_d[*] det*_valid det*_bin[*]}]
set_load 0.01 [all_outputs]
