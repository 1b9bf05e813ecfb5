source /opt/signoff/sdc.tcl

set period 7.352
set half_period [expr {$period / 2.0}]

# core_clk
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
# Functional mode holds test_mode and scan_en low. The layout flow sets
# scan_enable_free so that shift paths are timed there too and get hold repair.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# every port is registered on both sides, so the outside takes half a period
# counted from the mean clock arrival at the registers
set outside [at_mean_arrival core_clk]

# reset
set_input_delay {*}$outside -max $half_period [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]

# lanes
set lane_inputs [get_ports {lane*_sample[*] lane*_valid lane*_overflow}]
set_input_delay {*}$outside -max $half_period $lane_inputs
set_input_delay {*}$outside -min 0.0 $lane_inputs

# register bus
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -max $half_period $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set register_outputs [get_ports {reg_rdata[*] reg_ack}]
set_output_delay {*}$outside -max $half_period $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs

# host port
set_input_delay {*}$outside -max $half_period [get_ports tx_phase]
set_input_delay {*}$outside -min 0.0 [get_ports tx_phase]
set host_outputs [get_ports {tx_data[*] tx_valid}]
set_output_delay {*}$outside -max $half_period $host_outputs
set_output_delay {*}$outside -min 0.0 $host_outputs

# control
set control_outputs [get_ports {ctl_capture ctl_lane_rst[*]}]
set_output_delay {*}$outside -max $half_period $control_outputs
set_output_delay {*}$outside -min 0.0 $control_outputs

# test ports
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $half_period $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $half_period [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
