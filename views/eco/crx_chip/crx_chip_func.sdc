# crx_chip in func mode, constraints/crx_chip.sdc as read on the routed layout and written by flow/views/sdc.tcl (make eco-views)
###############################################################################
# Created by write_sdc
###############################################################################
current_design crx_chip
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name core_clk -period 7.3520 [get_ports {core_clk}]
set_clock_uncertainty -setup 0.2000 core_clk
set_clock_uncertainty -hold 0.0500 core_clk
create_clock -name adc_clk0 -period 31.2500 [get_ports {adc_clk0}]
set_clock_uncertainty -setup 0.6000 adc_clk0
set_clock_uncertainty -hold 0.0500 adc_clk0
create_clock -name adc_clk0_pin -period 31.2500 
set_clock_uncertainty -setup 0.6000 adc_clk0_pin
set_clock_uncertainty -hold 0.0500 adc_clk0_pin
create_clock -name adc_clk1 -period 31.2500 [get_ports {adc_clk1}]
set_clock_uncertainty -setup 0.6000 adc_clk1
set_clock_uncertainty -hold 0.0500 adc_clk1
create_clock -name adc_clk1_pin -period 31.2500 
set_clock_uncertainty -setup 0.6000 adc_clk1_pin
set_clock_uncertainty -hold 0.0500 adc_clk1_pin
create_clock -name adc_clk2 -period 31.2500 [get_ports {adc_clk2}]
set_clock_uncertainty -setup 0.6000 adc_clk2
set_clock_uncertainty -hold 0.0500 adc_clk2
create_clock -name adc_clk2_pin -period 31.2500 
set_clock_uncertainty -setup 0.6000 adc_clk2_pin
set_clock_uncertainty -hold 0.0500 adc_clk2_pin
create_clock -name spi_clk -period 100.0000 [get_ports {spi_clk}]
set_clock_uncertainty -setup 0.2000 spi_clk
set_clock_uncertainty -hold 0.0500 spi_clk
create_generated_clock -name host_clk -source [get_ports {core_clk}] -edges {1 5 9} [get_pins {u_clk_rst.u_host_clk_mux.u_cell/X}]
set_clock_uncertainty -setup 0.2000 host_clk
set_clock_uncertainty -hold 0.0500 host_clk
create_generated_clock -name host_clk_q -source [get_ports {core_clk}] -edges {3 7 11} [get_pins {u_clk_rst.u_host_clk_q_mux.u_cell/X}]
set_clock_uncertainty -setup 0.2000 host_clk_q
set_clock_uncertainty -hold 0.0500 host_clk_q
create_generated_clock -name host_clk_out -source [get_pins {u_clk_rst.u_host_clk_q_mux.u_cell/X}] -master_clock [get_clocks {host_clk_q}] -divide_by 1 [get_ports {host_clk_out}]
set_clock_uncertainty -setup 0.2000 host_clk_out
set_clock_uncertainty -hold 0.0500 host_clk_out
set_clock_uncertainty -rise_from [get_clocks {adc_clk0}] -fall_to [get_clocks {adc_clk0}]  -setup 2.1625
set_clock_uncertainty -fall_from [get_clocks {adc_clk0}] -rise_to [get_clocks {adc_clk0}]  -setup 2.1625
set_clock_uncertainty -rise_from [get_clocks {adc_clk1}] -fall_to [get_clocks {adc_clk1}]  -setup 2.1625
set_clock_uncertainty -fall_from [get_clocks {adc_clk1}] -rise_to [get_clocks {adc_clk1}]  -setup 2.1625
set_clock_uncertainty -rise_from [get_clocks {adc_clk2}] -fall_to [get_clocks {adc_clk2}]  -setup 2.1625
set_clock_uncertainty -fall_from [get_clocks {adc_clk2}] -rise_to [get_clocks {adc_clk2}]  -setup 2.1625
set_input_delay 2.5000 -clock [get_clocks {adc_clk0_pin}] -min -add_delay [get_ports {adc_d0[0]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk0_pin}] -max -add_delay [get_ports {adc_d0[0]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk0_pin}] -clock_fall -min -add_delay [get_ports {adc_d0[0]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk0_pin}] -clock_fall -max -add_delay [get_ports {adc_d0[0]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk0_pin}] -min -add_delay [get_ports {adc_d0[1]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk0_pin}] -max -add_delay [get_ports {adc_d0[1]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk0_pin}] -clock_fall -min -add_delay [get_ports {adc_d0[1]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk0_pin}] -clock_fall -max -add_delay [get_ports {adc_d0[1]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk0_pin}] -min -add_delay [get_ports {adc_d0[2]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk0_pin}] -max -add_delay [get_ports {adc_d0[2]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk0_pin}] -clock_fall -min -add_delay [get_ports {adc_d0[2]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk0_pin}] -clock_fall -max -add_delay [get_ports {adc_d0[2]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk0_pin}] -min -add_delay [get_ports {adc_d0[3]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk0_pin}] -max -add_delay [get_ports {adc_d0[3]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk0_pin}] -clock_fall -min -add_delay [get_ports {adc_d0[3]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk0_pin}] -clock_fall -max -add_delay [get_ports {adc_d0[3]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk0_pin}] -min -add_delay [get_ports {adc_d0[4]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk0_pin}] -max -add_delay [get_ports {adc_d0[4]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk0_pin}] -clock_fall -min -add_delay [get_ports {adc_d0[4]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk0_pin}] -clock_fall -max -add_delay [get_ports {adc_d0[4]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk0_pin}] -min -add_delay [get_ports {adc_d0[5]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk0_pin}] -max -add_delay [get_ports {adc_d0[5]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk0_pin}] -clock_fall -min -add_delay [get_ports {adc_d0[5]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk0_pin}] -clock_fall -max -add_delay [get_ports {adc_d0[5]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk0_pin}] -min -add_delay [get_ports {adc_d0[6]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk0_pin}] -max -add_delay [get_ports {adc_d0[6]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk0_pin}] -clock_fall -min -add_delay [get_ports {adc_d0[6]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk0_pin}] -clock_fall -max -add_delay [get_ports {adc_d0[6]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk0_pin}] -min -add_delay [get_ports {adc_d0[7]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk0_pin}] -max -add_delay [get_ports {adc_d0[7]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk0_pin}] -clock_fall -min -add_delay [get_ports {adc_d0[7]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk0_pin}] -clock_fall -max -add_delay [get_ports {adc_d0[7]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk1_pin}] -min -add_delay [get_ports {adc_d1[0]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk1_pin}] -max -add_delay [get_ports {adc_d1[0]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk1_pin}] -clock_fall -min -add_delay [get_ports {adc_d1[0]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk1_pin}] -clock_fall -max -add_delay [get_ports {adc_d1[0]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk1_pin}] -min -add_delay [get_ports {adc_d1[1]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk1_pin}] -max -add_delay [get_ports {adc_d1[1]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk1_pin}] -clock_fall -min -add_delay [get_ports {adc_d1[1]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk1_pin}] -clock_fall -max -add_delay [get_ports {adc_d1[1]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk1_pin}] -min -add_delay [get_ports {adc_d1[2]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk1_pin}] -max -add_delay [get_ports {adc_d1[2]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk1_pin}] -clock_fall -min -add_delay [get_ports {adc_d1[2]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk1_pin}] -clock_fall -max -add_delay [get_ports {adc_d1[2]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk1_pin}] -min -add_delay [get_ports {adc_d1[3]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk1_pin}] -max -add_delay [get_ports {adc_d1[3]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk1_pin}] -clock_fall -min -add_delay [get_ports {adc_d1[3]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk1_pin}] -clock_fall -max -add_delay [get_ports {adc_d1[3]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk1_pin}] -min -add_delay [get_ports {adc_d1[4]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk1_pin}] -max -add_delay [get_ports {adc_d1[4]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk1_pin}] -clock_fall -min -add_delay [get_ports {adc_d1[4]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk1_pin}] -clock_fall -max -add_delay [get_ports {adc_d1[4]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk1_pin}] -min -add_delay [get_ports {adc_d1[5]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk1_pin}] -max -add_delay [get_ports {adc_d1[5]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk1_pin}] -clock_fall -min -add_delay [get_ports {adc_d1[5]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk1_pin}] -clock_fall -max -add_delay [get_ports {adc_d1[5]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk1_pin}] -min -add_delay [get_ports {adc_d1[6]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk1_pin}] -max -add_delay [get_ports {adc_d1[6]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk1_pin}] -clock_fall -min -add_delay [get_ports {adc_d1[6]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk1_pin}] -clock_fall -max -add_delay [get_ports {adc_d1[6]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk1_pin}] -min -add_delay [get_ports {adc_d1[7]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk1_pin}] -max -add_delay [get_ports {adc_d1[7]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk1_pin}] -clock_fall -min -add_delay [get_ports {adc_d1[7]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk1_pin}] -clock_fall -max -add_delay [get_ports {adc_d1[7]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk2_pin}] -min -add_delay [get_ports {adc_d2[0]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk2_pin}] -max -add_delay [get_ports {adc_d2[0]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk2_pin}] -clock_fall -min -add_delay [get_ports {adc_d2[0]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk2_pin}] -clock_fall -max -add_delay [get_ports {adc_d2[0]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk2_pin}] -min -add_delay [get_ports {adc_d2[1]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk2_pin}] -max -add_delay [get_ports {adc_d2[1]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk2_pin}] -clock_fall -min -add_delay [get_ports {adc_d2[1]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk2_pin}] -clock_fall -max -add_delay [get_ports {adc_d2[1]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk2_pin}] -min -add_delay [get_ports {adc_d2[2]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk2_pin}] -max -add_delay [get_ports {adc_d2[2]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk2_pin}] -clock_fall -min -add_delay [get_ports {adc_d2[2]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk2_pin}] -clock_fall -max -add_delay [get_ports {adc_d2[2]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk2_pin}] -min -add_delay [get_ports {adc_d2[3]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk2_pin}] -max -add_delay [get_ports {adc_d2[3]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk2_pin}] -clock_fall -min -add_delay [get_ports {adc_d2[3]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk2_pin}] -clock_fall -max -add_delay [get_ports {adc_d2[3]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk2_pin}] -min -add_delay [get_ports {adc_d2[4]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk2_pin}] -max -add_delay [get_ports {adc_d2[4]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk2_pin}] -clock_fall -min -add_delay [get_ports {adc_d2[4]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk2_pin}] -clock_fall -max -add_delay [get_ports {adc_d2[4]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk2_pin}] -min -add_delay [get_ports {adc_d2[5]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk2_pin}] -max -add_delay [get_ports {adc_d2[5]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk2_pin}] -clock_fall -min -add_delay [get_ports {adc_d2[5]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk2_pin}] -clock_fall -max -add_delay [get_ports {adc_d2[5]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk2_pin}] -min -add_delay [get_ports {adc_d2[6]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk2_pin}] -max -add_delay [get_ports {adc_d2[6]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk2_pin}] -clock_fall -min -add_delay [get_ports {adc_d2[6]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk2_pin}] -clock_fall -max -add_delay [get_ports {adc_d2[6]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk2_pin}] -min -add_delay [get_ports {adc_d2[7]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk2_pin}] -max -add_delay [get_ports {adc_d2[7]}]
set_input_delay 2.5000 -clock [get_clocks {adc_clk2_pin}] -clock_fall -min -add_delay [get_ports {adc_d2[7]}]
set_input_delay 13.1000 -clock [get_clocks {adc_clk2_pin}] -clock_fall -max -add_delay [get_ports {adc_d2[7]}]
set_input_delay 0.0000 -clock [get_clocks {spi_clk}] -clock_fall -min -add_delay [get_ports {spi_cs_n}]
set_input_delay 45.0000 -clock [get_clocks {spi_clk}] -clock_fall -max -add_delay [get_ports {spi_cs_n}]
set_input_delay 0.0000 -clock [get_clocks {spi_clk}] -clock_fall -min -add_delay [get_ports {spi_mosi}]
set_input_delay 45.0000 -clock [get_clocks {spi_clk}] -clock_fall -max -add_delay [get_ports {spi_mosi}]
set_output_delay -2.0000 -clock [get_clocks {host_clk_out}] -min -add_delay [get_ports {host_d[0]}]
set_output_delay 3.0000 -clock [get_clocks {host_clk_out}] -max -add_delay [get_ports {host_d[0]}]
set_output_delay -2.0000 -clock [get_clocks {host_clk_out}] -clock_fall -min -add_delay [get_ports {host_d[0]}]
set_output_delay 3.0000 -clock [get_clocks {host_clk_out}] -clock_fall -max -add_delay [get_ports {host_d[0]}]
set_output_delay -2.0000 -clock [get_clocks {host_clk_out}] -min -add_delay [get_ports {host_d[1]}]
set_output_delay 3.0000 -clock [get_clocks {host_clk_out}] -max -add_delay [get_ports {host_d[1]}]
set_output_delay -2.0000 -clock [get_clocks {host_clk_out}] -clock_fall -min -add_delay [get_ports {host_d[1]}]
set_output_delay 3.0000 -clock [get_clocks {host_clk_out}] -clock_fall -max -add_delay [get_ports {host_d[1]}]
set_output_delay -2.0000 -clock [get_clocks {host_clk_out}] -min -add_delay [get_ports {host_d[2]}]
set_output_delay 3.0000 -clock [get_clocks {host_clk_out}] -max -add_delay [get_ports {host_d[2]}]
set_output_delay -2.0000 -clock [get_clocks {host_clk_out}] -clock_fall -min -add_delay [get_ports {host_d[2]}]
set_output_delay 3.0000 -clock [get_clocks {host_clk_out}] -clock_fall -max -add_delay [get_ports {host_d[2]}]
set_output_delay -2.0000 -clock [get_clocks {host_clk_out}] -min -add_delay [get_ports {host_d[3]}]
set_output_delay 3.0000 -clock [get_clocks {host_clk_out}] -max -add_delay [get_ports {host_d[3]}]
set_output_delay -2.0000 -clock [get_clocks {host_clk_out}] -clock_fall -min -add_delay [get_ports {host_d[3]}]
set_output_delay 3.0000 -clock [get_clocks {host_clk_out}] -clock_fall -max -add_delay [get_ports {host_d[3]}]
set_output_delay -2.0000 -clock [get_clocks {host_clk_out}] -min -add_delay [get_ports {host_d[4]}]
set_output_delay 3.0000 -clock [get_clocks {host_clk_out}] -max -add_delay [get_ports {host_d[4]}]
set_output_delay -2.0000 -clock [get_clocks {host_clk_out}] -clock_fall -min -add_delay [get_ports {host_d[4]}]
set_output_delay 3.0000 -clock [get_clocks {host_clk_out}] -clock_fall -max -add_delay [get_ports {host_d[4]}]
set_output_delay -2.0000 -clock [get_clocks {host_clk_out}] -min -add_delay [get_ports {host_d[5]}]
set_output_delay 3.0000 -clock [get_clocks {host_clk_out}] -max -add_delay [get_ports {host_d[5]}]
set_output_delay -2.0000 -clock [get_clocks {host_clk_out}] -clock_fall -min -add_delay [get_ports {host_d[5]}]
set_output_delay 3.0000 -clock [get_clocks {host_clk_out}] -clock_fall -max -add_delay [get_ports {host_d[5]}]
set_output_delay -2.0000 -clock [get_clocks {host_clk_out}] -min -add_delay [get_ports {host_d[6]}]
set_output_delay 3.0000 -clock [get_clocks {host_clk_out}] -max -add_delay [get_ports {host_d[6]}]
set_output_delay -2.0000 -clock [get_clocks {host_clk_out}] -clock_fall -min -add_delay [get_ports {host_d[6]}]
set_output_delay 3.0000 -clock [get_clocks {host_clk_out}] -clock_fall -max -add_delay [get_ports {host_d[6]}]
set_output_delay -2.0000 -clock [get_clocks {host_clk_out}] -min -add_delay [get_ports {host_d[7]}]
set_output_delay 3.0000 -clock [get_clocks {host_clk_out}] -max -add_delay [get_ports {host_d[7]}]
set_output_delay -2.0000 -clock [get_clocks {host_clk_out}] -clock_fall -min -add_delay [get_ports {host_d[7]}]
set_output_delay 3.0000 -clock [get_clocks {host_clk_out}] -clock_fall -max -add_delay [get_ports {host_d[7]}]
set_output_delay 0.0000 -clock [get_clocks {spi_clk}] -min -add_delay [get_ports {spi_miso}]
set_output_delay 35.0000 -clock [get_clocks {spi_clk}] -max -add_delay [get_ports {spi_miso}]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {adc_clk0}]\
    -to [get_clocks {adc_clk1}] 7.3520
set_max_delay -ignore_clock_latency\
    -from [get_clocks {adc_clk0}]\
    -to [get_clocks {core_clk}] 7.3520
set_max_delay -ignore_clock_latency\
    -from [get_clocks {adc_clk1}]\
    -to [get_clocks {adc_clk2}] 7.3520
set_max_delay -ignore_clock_latency\
    -from [get_clocks {adc_clk1}]\
    -to [get_clocks {core_clk}] 7.3520
set_max_delay -ignore_clock_latency\
    -from [get_clocks {adc_clk2}]\
    -to [get_clocks {core_clk}] 7.3520
set_max_delay -ignore_clock_latency\
    -from [get_clocks {adc_clk2}]\
    -to [get_clocks {spi_clk}] 7.3520
set_max_delay -ignore_clock_latency\
    -from [get_clocks {core_clk}]\
    -to [get_clocks {adc_clk0}] 7.3520
set_max_delay -ignore_clock_latency\
    -from [get_clocks {core_clk}]\
    -to [get_clocks {adc_clk1}] 7.3520
set_max_delay -ignore_clock_latency\
    -from [get_clocks {core_clk}]\
    -to [get_clocks {adc_clk2}] 7.3520
set_max_delay -ignore_clock_latency\
    -from [get_clocks {core_clk}]\
    -to [get_clocks {spi_clk}] 7.3520
set_max_delay -ignore_clock_latency\
    -from [get_clocks {spi_clk}]\
    -to [get_clocks {adc_clk0}] 7.3520
set_max_delay -ignore_clock_latency\
    -from [get_clocks {spi_clk}]\
    -to [get_clocks {core_clk}] 7.3520
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_n}] 7.3520
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {scan_in[0]}]\
           [get_ports {scan_in[1]}]\
           [get_ports {scan_in[2]}]\
           [get_ports {scan_in[3]}]\
           [get_ports {scan_in[4]}]] 50.0000
set_max_delay -ignore_clock_latency\
    -to [list [get_ports {scan_out[0]}]\
           [get_ports {scan_out[1]}]\
           [get_ports {scan_out[2]}]\
           [get_ports {scan_out[3]}]\
           [get_ports {scan_out[4]}]] 50.0000
set_false_path -hold\
    -from [get_clocks {adc_clk0}]\
    -to [list [get_clocks {adc_clk1}]\
           [get_clocks {core_clk}]]
set_false_path -hold\
    -from [get_clocks {adc_clk1}]\
    -to [list [get_clocks {adc_clk2}]\
           [get_clocks {core_clk}]]
set_false_path -hold\
    -from [get_clocks {adc_clk2}]\
    -to [list [get_clocks {core_clk}]\
           [get_clocks {spi_clk}]]
set_false_path -hold\
    -from [get_clocks {core_clk}]\
    -to [list [get_clocks {adc_clk1}]\
           [get_clocks {adc_clk2}]\
           [get_clocks {spi_clk}]]
set_false_path -hold\
    -from [list [get_clocks {core_clk}]\
           [get_clocks {spi_clk}]]\
    -to [get_clocks {adc_clk0}]
set_false_path -hold\
    -from [get_clocks {spi_clk}]\
    -to [get_clocks {core_clk}]
set_false_path -hold\
    -from [get_cells {u_clk_rst.host_run$_DFFE_PN0P_}]\
    -to [list [get_ports {host_d[0]}]\
           [get_ports {host_d[1]}]\
           [get_ports {host_d[2]}]\
           [get_ports {host_d[3]}]\
           [get_ports {host_d[4]}]\
           [get_ports {host_d[5]}]\
           [get_ports {host_d[6]}]\
           [get_ports {host_d[7]}]]
set_false_path -hold\
    -from [list [get_ports {rst_n}]\
           [get_ports {scan_in[0]}]\
           [get_ports {scan_in[1]}]\
           [get_ports {scan_in[2]}]\
           [get_ports {scan_in[3]}]\
           [get_ports {scan_in[4]}]]
set_false_path -hold\
    -to [list [get_ports {scan_out[0]}]\
           [get_ports {scan_out[1]}]\
           [get_ports {scan_out[2]}]\
           [get_ports {scan_out[3]}]\
           [get_ports {scan_out[4]}]]
set_false_path\
    -from [get_cells {u_spi.shift_ready$_DFF_PN0_}]\
    -to [get_ports {spi_miso}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 10.0000 [get_ports {host_clk_out}]
set_load -pin_load 10.0000 [get_ports {spi_miso}]
set_load -pin_load 10.0000 [get_ports {host_d[7]}]
set_load -pin_load 10.0000 [get_ports {host_d[6]}]
set_load -pin_load 10.0000 [get_ports {host_d[5]}]
set_load -pin_load 10.0000 [get_ports {host_d[4]}]
set_load -pin_load 10.0000 [get_ports {host_d[3]}]
set_load -pin_load 10.0000 [get_ports {host_d[2]}]
set_load -pin_load 10.0000 [get_ports {host_d[1]}]
set_load -pin_load 10.0000 [get_ports {host_d[0]}]
set_load -pin_load 10.0000 [get_ports {scan_out[4]}]
set_load -pin_load 10.0000 [get_ports {scan_out[3]}]
set_load -pin_load 10.0000 [get_ports {scan_out[2]}]
set_load -pin_load 10.0000 [get_ports {scan_out[1]}]
set_load -pin_load 10.0000 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 1.0000 -input_transition_fall 1.0000 [get_ports {adc_clk0}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 1.0000 -input_transition_fall 1.0000 [get_ports {adc_clk1}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 1.0000 -input_transition_fall 1.0000 [get_ports {adc_clk2}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_clk}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_n}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {spi_clk}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {spi_cs_n}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {spi_mosi}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 1.0000 -input_transition_fall 1.0000 [get_ports {adc_d0[7]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 1.0000 -input_transition_fall 1.0000 [get_ports {adc_d0[6]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 1.0000 -input_transition_fall 1.0000 [get_ports {adc_d0[5]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 1.0000 -input_transition_fall 1.0000 [get_ports {adc_d0[4]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 1.0000 -input_transition_fall 1.0000 [get_ports {adc_d0[3]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 1.0000 -input_transition_fall 1.0000 [get_ports {adc_d0[2]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 1.0000 -input_transition_fall 1.0000 [get_ports {adc_d0[1]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 1.0000 -input_transition_fall 1.0000 [get_ports {adc_d0[0]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 1.0000 -input_transition_fall 1.0000 [get_ports {adc_d1[7]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 1.0000 -input_transition_fall 1.0000 [get_ports {adc_d1[6]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 1.0000 -input_transition_fall 1.0000 [get_ports {adc_d1[5]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 1.0000 -input_transition_fall 1.0000 [get_ports {adc_d1[4]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 1.0000 -input_transition_fall 1.0000 [get_ports {adc_d1[3]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 1.0000 -input_transition_fall 1.0000 [get_ports {adc_d1[2]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 1.0000 -input_transition_fall 1.0000 [get_ports {adc_d1[1]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 1.0000 -input_transition_fall 1.0000 [get_ports {adc_d1[0]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 1.0000 -input_transition_fall 1.0000 [get_ports {adc_d2[7]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 1.0000 -input_transition_fall 1.0000 [get_ports {adc_d2[6]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 1.0000 -input_transition_fall 1.0000 [get_ports {adc_d2[5]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 1.0000 -input_transition_fall 1.0000 [get_ports {adc_d2[4]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 1.0000 -input_transition_fall 1.0000 [get_ports {adc_d2[3]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 1.0000 -input_transition_fall 1.0000 [get_ports {adc_d2[2]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 1.0000 -input_transition_fall 1.0000 [get_ports {adc_d2[1]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 1.0000 -input_transition_fall 1.0000 [get_ports {adc_d2[0]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
set_max_transition -clock_path 0.3000 [get_clocks {core_clk}]
