define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# cells of the chip level, without pads, fill and the core block
set block [ord::get_db_block]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {fill|decap} [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / 1e6}]

# utilisation over both levels: the chip's cells, crx_core's own cells and
# its memories, over the chip's core
lassign $::env(CORE_FIGURES) core_cells core_cell_area macro_area
set flat [expr {100.0 * ($area + $core_cell_area + $macro_area) / $core_area}]
puts [format "FIGURES chip_cells %d chip_cell_area %.0f core_cells %d core_cell_area %.0f macro_area %.0f" \
  $cells $area $core_cells $core_cell_area $macro_area]
puts [format "FIGURES core_side %.2f x %.2f flat_utilisation %.1f" [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}] $flat]

set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
set tns [total_negative_slack -max -corner slow]
puts [format "FIGURES wns %.3f tns %.3f hold %.3f" [expr {min(0, $setup)}] $tns $hold]

# worst path of each interface
proc interface {name args} {
  set setup [lindex [find_timing_paths -path_delay max -corner slow {*}$args] 0]
  set hold [lindex [find_timing_paths -path_delay min -corner fast {*}$args] 0]
  set values {}
  foreach path [list $setup $hold] {
    lappend values [expr {$path eq "" ? "-" : [format %.3f [get_property $path slack]]}]
  }
  puts [format "INTERFACE %-14s setup %8s hold %8s" $name {*}$values]
}
interface core_clk -from [get_clocks core_clk] -to [get_clocks core_clk]
interface host_data -to [get_ports {host_d[*]}]
interface host_clocks -from [get_clocks {host_clk host_clk_q}] -to [get_clocks {host_clk host_clk_q}]
interface core_to_host -from [get_clocks core_clk] -to [get_clocks host_clk]
foreach lane {0 1 2} {
  interface adc$lane\_pads -from [get_ports "adc_d$lane\[*\]"]
  interface adc$lane\_q -from [get_pins "u_lane$lane.u_capture.capture_q*/CLK"] -to [get_pins "u_lane$lane.u_capture.sample*/D"]
  interface adc$lane\_fifo -from [get_clocks adc_clk$lane] -to [get_clocks adc_clk$lane]
}
interface spi -from [get_clocks spi_clk] -to [get_clocks spi_clk]
interface spi_ports -to [get_ports spi_miso]
interface crossings -from [get_clocks {adc_clk0 adc_clk1 adc_clk2 spi_clk}] -to [get_clocks core_clk]
interface reset -from [get_ports rst_n]

# pad-to-flop delay of every ADC data pin, both edges, at each corner
foreach lane {0 1 2} {
  foreach corner {slow fast} {
    set delays {}
    foreach path [find_timing_paths -path_delay max -corner $corner -from [get_ports "adc_d$lane\[*\]"] \
        -group_path_count 64 -endpoint_path_count 2] {
      set points [get_property $path points]
      lappend delays [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    }
    set delays [lsort -real $delays]
    puts [format "ADC_DATA lane %d %-4s %2d paths, pad to flop %.3f to %.3f ns, spread %.3f" $lane $corner \
      [llength $delays] [lindex $delays 0] [lindex $delays end] [expr {[lindex $delays end] - [lindex $delays 0]}]]
  }
}

puts "\n== host port, setup"
report_checks -path_delay max -corner slow -to [get_ports {host_d[*]}] -format full_clock_expanded -digits 3
puts "\n== host port, hold"
report_checks -path_delay min -corner fast -to [get_ports {host_d[*]}] -format full_clock_expanded -digits 3
puts "\n== lane 0 pad capture"
report_checks -path_delay max -corner slow -from [get_ports {adc_d0[*]}] -digits 3
report_checks -path_delay min -corner fast -from [get_ports {adc_d0[*]}] -digits 3
puts "\n== lane 0 q transfer"
report_checks -path_delay max -corner slow -to [get_pins u_lane0.u_capture.sample*/D] \
  -from [get_pins u_lane0.u_capture.capture_q*/CLK] -digits 3
puts "\n== worst paths"
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3
puts "\n== check_setup"
check_setup -verbose
