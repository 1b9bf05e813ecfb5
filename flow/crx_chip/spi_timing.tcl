# One corner per session, loaded as for the clock figures.
read_db $::env(DATABASE)

# Extraction comes before the libraries: with the I/O cells' Liberty loaded
# it puts 1.5 pF on the pad pin of every I/O cell.
if {$::env(PARASITICS) eq "extracted"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source [file join [file dirname [info script]] extract.tcl]
}

foreach lib $::env(FIGURE_LIBS) { read_liberty $lib }
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] parasitics.tcl]
set corner $::env(CORNER)

# capture paths of the SPI inputs
# Setup covers recovery and hold covers removal, so spi_cs_n is seen at the
# reset pins of the shift logic as well.
set failures 0
foreach port {spi_mosi spi_cs_n} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -from [get_ports $port] \
      -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $paths]} {
      puts "FAIL $corner no $check path from $port"
      incr failures
      continue
    }
    foreach path $paths {
      puts [format "SPI_END %-4s %-8s %-5s %8.3f %s" $corner $port $check [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    puts [format "SPI %-4s %-8s %-5s %8.3f at %s (%d endpoints)" $corner $port $check $slack \
      [get_full_name [get_property $worst endpoint]] [llength $paths]]
    if {$slack < 0} { incr failures }
  }
}

foreach port {spi_mosi spi_cs_n} {
  puts "\n== $port, setup and recovery"
  report_checks -path_delay max -from [get_ports $port] -format full_clock_expanded -fields {slew cap fanout} -digits 3
  puts "\n== $port, hold and removal"
  report_checks -path_delay min -from [get_ports $port] -format full_clock_expanded -fields {slew cap fanout} -digits 3
}

if {$failures} {
  puts "SPI $corner: $failures failed"
  exit 1
}
puts "SPI $corner: all met"
