# Parasitics for a figures session. Timing sees an extraction only once it is
# written and read back, so extracted (done before the libraries were read)
# and spef (a given file) both come in by read_spef, and must annotate every
# driver, or the figures would be timed without wires.
source $::env(PLATFORM_DIR)/setRC.tcl
switch $::env(PARASITICS) {
  extracted - spef {
    if {![file readable $::env(SPEF)]} { puts "FAIL no parasitics file $::env(SPEF)" ; exit 1 }
    read_spef $::env(SPEF)
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]} {
      puts "FAIL parasitic annotation not reported"
      exit 1
    }
    puts "PARASITICS $::env(PARASITICS) $::env(SPEF): $missing drivers without parasitics"
    if {$missing > 0} {
      puts "FAIL $missing drivers without parasitics"
      puts [join [lrange [split $annotation \n] 0 20] \n]
      exit 1
    }
  }
  global_route { estimate_parasitics -global_routing }
  placement { estimate_parasitics -placement }
  default { puts "FAIL unknown parasitics $::env(PARASITICS)" ; exit 1 }
}
