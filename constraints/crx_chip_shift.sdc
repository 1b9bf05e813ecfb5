source /opt/signoff/sdc.tcl

# every clock pad at the shift rate
set period 50.0
set half_period [expr {$period / 2.0}]
create_clock -name core_clk -period $period [get_ports core_clk]
foreach lane {0 1 2} {
  create_clock -name adc_clk$lane -period $period [get_ports adc_clk$lane]
}
create_clock -name spi_clk -period $period [get_ports spi_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test inputs
# Shift mode holds test_mode and scan_en high: the test muxes put core_clk on
# the host registers in place of the divided clocks, every root gate passes
# its clock and rst_n reaches every register without a synchronizer.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# tester drive and load
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# scan chains
# Chains 0 to 3 start in crx_core and end on core_clk flops; chain 4 starts on
# the adc_clk0 flops and ends on the spi_clk flops.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay -clock core_clk -max 10.0 $core_scan_inputs
set_input_delay -clock core_clk -min 0.0 -add_delay $core_scan_inputs
set_output_delay -clock core_clk -max 10.0 $core_scan_outputs
set_output_delay -clock core_clk -min 0.0 -add_delay $core_scan_outputs
set_input_delay -clock adc_clk0 -max 10.0 [get_ports {scan_in[4]}]
set_input_delay -clock adc_clk0 -min 0.0 -add_delay [get_ports {scan_in[4]}]
set_output_delay -clock spi_clk -max 10.0 [get_ports {scan_out[4]}]
set_output_delay -clock spi_clk -min 0.0 -add_delay [get_ports {scan_out[4]}]

# functional pins
# The tester holds them still while the chains shift, so each is bounded like
# an asynchronous pin to one shift period and has no hold check.
set functional_inputs [get_ports {adc_d0[*] adc_d1[*] adc_d2[*] spi_mosi spi_cs_n}]
set_max_delay $period -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set functional_outputs [get_ports {host_d[*] host_clk_out spi_miso}]
set_max_delay $period -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

# reset
# rst_n is held inactive while the chains shift, and reaches every register
# directly in test mode, so it is bounded to half a shift period and has no
# hold check.
set_max_delay $half_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clock domain crossings
# The synchronizers between core_clk and the ADC and SPI clocks stay in place
# in shift mode, so their paths are bounded to one shift period and have no
# hold check, as in functional mode.
foreach other {adc_clk0 adc_clk1 adc_clk2 spi_clk} {
  set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $other]
  set_max_delay $period -ignore_clock_latency -from [get_clocks $other] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $other]
  set_false_path -hold -from [get_clocks $other] -to [get_clocks core_clk]
}
