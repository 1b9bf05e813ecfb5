source /opt/signoff/sdc.tcl

# core_clk
set core_period 7.352
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# crx_core's timing view gives its clock latency against the slew at its
# clock pin, up to 2.5 ns. With no slew limit on the clock path the tree
# builder took the block's latency at that slew, 0.45 ns longer than the
# tree's real edge gives, and delayed the whole tree to match it.
set_max_transition 0.3 -clock_path [get_clocks core_clk]

# host clocks
# Both are divided from core_clk and defined on the test mux outputs, not on
# the divider flops, whose own outputs stop the clock tree builder. host_clk_q
# rises one core_clk cycle after host_clk.
create_generated_clock -name host_clk -source [get_ports core_clk] -edges {1 5 9} \
  [get_pins u_clk_rst.u_host_clk_mux.u_cell/X]
create_generated_clock -name host_clk_q -source [get_ports core_clk] -edges {3 7 11} \
  [get_pins u_clk_rst.u_host_clk_q_mux.u_cell/X]

# The forwarded clock leaves through the same register pair, XOR and pad as
# the data, so its latency counts up to the port.
create_generated_clock -name host_clk_out -source [get_pins u_clk_rst.u_host_clk_q_mux.u_cell/X] \
  -master_clock host_clk_q -divide_by 1 [get_ports host_clk_out]

# Until the tree is built the host clocks are propagated from the mux
# outputs on, so that data and forwarded clock reach the port through the
# same registers and pads before the flow propagates every clock.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_propagated_clock [get_clocks {host_clk host_clk_q host_clk_out}]
}
set_clock_uncertainty -setup 0.2 [get_clocks {host_clk host_clk_q host_clk_out}]
set_clock_uncertainty -hold 0.05 [get_clocks {host_clk host_clk_q host_clk_out}]

# adc clocks
set adc_period 31.25
set adc_half [expr {$adc_period / 2.0}]
set duty_drift [expr {0.05 * $adc_period}]
foreach lane {0 1 2} {
  create_clock -name adc_clk$lane -period $adc_period -waveform [list 0 $adc_half] [get_ports adc_clk$lane]

  # The port delays count from a virtual copy of the clock at its pin, so the
  # duty drift below never reaches the pad capture: the ADC centres its data
  # on the real edges.
  create_clock -name adc_clk${lane}_pin -period $adc_period -waveform [list 0 $adc_half]
}
set_clock_uncertainty -setup 0.6 [get_clocks adc_clk*]
set_clock_uncertainty -hold 0.05 [get_clocks adc_clk*]

# The Q half moves from the falling-edge capture to the rising-edge sample
# within the low phase, whose length follows the duty cycle (45 to 55%). Its
# drift of 5% of the period is added to setup between opposite edges only, as
# described in Half-Cycle Paths and Duty Cycle.
foreach lane {0 1 2} {
  set clock [get_clocks adc_clk$lane]
  set_clock_uncertainty -setup -rise_from $clock -fall_to $clock [expr {0.6 + $duty_drift}]
  set_clock_uncertainty -setup -fall_from $clock -rise_to $clock [expr {0.6 + $duty_drift}]
}

# spi_clk
create_clock -name spi_clk -period 100.0 [get_ports spi_clk]
set_clock_uncertainty -setup 0.2 [get_clocks spi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test inputs
# Functional mode holds test_mode and scan_en low: the host clocks come from
# the divider, every reset passes its synchronizer and the root gates follow
# their enables.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# board drive and load
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# adc data
# Each pin is valid 2.5 ns either side of both edges of its clock. The ADC's
# edge rate is given as the input transition of the board driver, because a
# driving cell overrides set_input_transition; the pad passes falling edges
# later than rising ones.
set adc_transition 1.0
foreach lane {0 1 2} {
  set inputs [get_ports "adc_d$lane\[*\] adc_clk$lane"]
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X \
    -input_transition_rise $adc_transition -input_transition_fall $adc_transition $inputs

  set data [get_ports "adc_d$lane\[*\]"]
  set reference adc_clk${lane}_pin
  set_input_delay -clock $reference -max 13.1 $data
  set_input_delay -clock $reference -max 13.1 -clock_fall -add_delay $data
  set_input_delay -clock $reference -min 2.5 -add_delay $data
  set_input_delay -clock $reference -min 2.5 -clock_fall -add_delay $data
}

# host port
# Data leaves a quarter period before each edge of the forwarded clock, and
# must settle 3.0 ns before and hold 2.0 ns after both of its edges.
set host_data [get_ports {host_d[*]}]
set_output_delay -clock host_clk_out -max 3.0 $host_data
set_output_delay -clock host_clk_out -max 3.0 -clock_fall -add_delay $host_data
set_output_delay -clock host_clk_out -min -2.0 -add_delay $host_data
set_output_delay -clock host_clk_out -min -2.0 -clock_fall -add_delay $host_data

# host_run rises once after reset, on the host_clk edge a core_clk cycle
# before host_clk_q rises, and then holds. It races no forwarded edge at the
# pads, so its path through the output gates has no hold check.
set_false_path -hold -from [get_cells u_clk_rst.host_run*] -to $host_data

# spi
# In mode 0 the host shifts spi_mosi out on the falling edge of spi_clk and
# drops spi_cs_n while spi_clk idles low, half a period before the first
# rising edge. Both therefore count from the falling edge and reach the
# rising-edge capture 5 ns before it. spi_cs_n releases the falling-edge
# spi_miso register one whole period ahead of its first edge, which the
# default edge pairing checks. spi_miso launches on the falling edge, so
# 15 ns remain to the host's rising edge.
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_clk -clock_fall -max 45.0 $spi_inputs
set_input_delay -clock spi_clk -clock_fall -min 0.0 -add_delay $spi_inputs
set_output_delay -clock spi_clk -max 35.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 -add_delay [get_ports spi_miso]

# shift_ready, a core_clk flop, gates spi_miso. It rises once, at most five
# core_clk cycles after rst_n rises, while spi_cs_n is high and the spi_miso
# register is held at 0 in reset, so spi_miso does not change as it rises;
# it then holds until the next reset. The bench checks that spi_miso is 0
# while spi_cs_n is high.
set_false_path -from [get_cells u_spi.shift_ready*] -to [get_ports spi_miso]

# scan ports
# In functional mode the scan inputs reach only the unselected arm of each
# chain's first flop, and the scan outputs show the last flop of each chain,
# which nothing outside reads. Both are bounded like asynchronous pins, to the
# shift period at which alone they carry data, and have no hold check.
set shift_period 50.0
set scan_inputs [get_ports {scan_in[*]}]
set_max_delay $shift_period -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_max_delay $shift_period -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs

# scan chain 4
# Layout stitches chain 4 through the ADC and SPI flops, with lockup latches
# between clocks. Functional mode leaves every scan input unselected, so its
# hops between these asynchronous clocks are bounded like crossings and have
# no hold check. Before the chain is stitched there are none.
if {[llength [get_cells -quiet scan_lockup_*]]} {
  foreach {from to} {adc_clk0 adc_clk1 adc_clk1 adc_clk2 adc_clk2 spi_clk spi_clk adc_clk0} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}

# reset
# rst_n asserts every domain asynchronously and leaves reset through a
# synchronizer in each, so its pad is bounded to one core_clk period and has
# no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clock domain crossings
# The ADC clocks and spi_clk are asynchronous to core_clk. Every path between
# them enters a two-flop synchronizer (lane FIFO pointers, capture enable,
# overflow, lane resets, SPI request and acknowledge toggles) or a register
# that is read only after such a synchronizer has passed its toggle (FIFO
# storage, SPI hold and read registers). Each is bounded to one core_clk
# period, which keeps the bits of a Gray pointer and a held word within one
# sample of their synchronizer, and has no hold check.
foreach other {adc_clk0 adc_clk1 adc_clk2 spi_clk} {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $other]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks $other] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $other]
  set_false_path -hold -from [get_clocks $other] -to [get_clocks core_clk]
}
