# The nine output delays of the host port, each from the divider register
# that makes its clock, over both output edges and both registers of its
# pair, as a dict {port output_edge clock_edge} -> ns. A delay is taken in two
# parts, each well under a core_clk period: the divider's clock pin to the
# output of the clock's test mux, and that output to the port.
#
# The forwarded clock leaves through a pair like every data pin. To time it
# as the data it is, its generated clock gives way to output delays against
# host_clk_q, and the data pins get theirs against host_clk. The session is
# then fit for arrivals only, not for slack.
proc host_output_delays {} {
  set core_period [get_property [get_clocks core_clk] period]
  set roots {}
  foreach clock {host_clk host_clk_q} {
    set mux [lindex [get_property [get_clocks $clock] sources] 0]
    set select [get_pins -of_objects [get_cells -of_objects $mux] -filter "name == A0"]
    set divider ""
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $select] -filter "direction == output"] {
      set divider [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
    }
    if {$divider eq ""} { puts "no divider register ahead of [get_full_name $mux]" ; return {} }
    set divider_arrival [get_property $divider arrival_max_rise]
    foreach edge {rise fall} {
      set arrival [get_property $mux arrival_max_$edge]
      set divider_part [expr {$arrival - $divider_arrival}]
      dict set roots $clock $edge $arrival
      dict set roots $clock $edge,divider [expr {$divider_part - floor($divider_part / $core_period) * $core_period}]
    }
  }

  if {[llength [get_clocks -quiet host_clk_out]]} {
    delete_generated_clock [get_clocks host_clk_out]
    foreach {ports clock} {{host_d[*]} host_clk host_clk_out host_clk_q} {
      set_output_delay 0 -clock $clock [get_ports $ports]
      set_output_delay 0 -clock $clock -clock_fall -add_delay [get_ports $ports]
    }
  }

  # a launch belongs to the edge of its clock that precedes it most closely
  set delays {}
  foreach port [get_ports {host_d[*] host_clk_out}] {
    set clock [expr {[get_name $port] eq "host_clk_out" ? "host_clk_q" : "host_clk"}]
    foreach edge {rise fall} {
      foreach path [find_timing_paths -path_delay max -${edge}_to $port -group_path_count 8 -endpoint_path_count 8] {
        set start [get_property [lindex [get_property $path points] 0] pin]
        if {![string match "*u_*ddr.*_reg*" [get_full_name $start]]} continue
        set arrival [get_property $path arrival]
        set best ""
        foreach clock_edge {rise fall} {
          set offset [expr {$arrival - [dict get $roots $clock $clock_edge]}]
          if {$offset >= 0 && ($best eq "" || $offset < [lindex $best 0])} { set best [list $offset $clock_edge] }
        }
        lassign $best offset clock_edge
        set delay [expr {$offset + [dict get $roots $clock $clock_edge,divider]}]
        set key [list [get_name $port] $edge $clock_edge]
        if {![dict exists $delays $key] || $delay > [dict get $delays $key]} { dict set delays $key $delay }
      }
    }
  }
  return $delays
}
