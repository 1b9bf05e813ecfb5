source /opt/signoff/sdc.tcl

set period 50.0
set half_period [expr {$period / 2.0}]

# core_clk at the shift rate
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# test inputs
# Shift mode holds scan_en and test_mode high, so every flop loads from its
# chain neighbour, every clock gate passes the clock and resets bypass their
# synchronizers.
set_case_analysis 1 [get_ports {scan_en test_mode}]

set outside [at_mean_arrival core_clk]

# scan chains
set_input_delay {*}$outside -max $half_period [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $half_period [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# functional ports
# They still reach registers in shift mode through the reset and the clock
# gate enables, so they keep the functional budget at the shift period.
set functional_inputs [get_ports {core_rst_n lane*_sample[*] lane*_valid lane*_overflow reg_req reg_write reg_addr[*] reg_wdata[*] tx_phase scan_en test_mode}]
set_input_delay {*}$outside -max $half_period $functional_inputs
set_input_delay {*}$outside -min 0.0 $functional_inputs
set functional_outputs [get_ports {reg_rdata[*] reg_ack tx_data[*] tx_valid ctl_capture ctl_lane_rst[*]}]
set_output_delay {*}$outside -max $half_period $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs
