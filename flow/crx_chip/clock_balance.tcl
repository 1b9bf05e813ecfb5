set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_pin {flop} { get_pins -of_objects $flop -filter "name == CLK" }

proc average {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  expr {$sum / [llength $values]}
}

# ADC I branches
# The pad passes a falling edge 0.55 to 1.05 ns later than a rising one at
# the slow corner and 0.25 to 0.8 ns later at the fast one, and the Q flops
# take that edge through an inverter. With the tree built, the Q flops of
# every lane are 0.6 ns (slow) and 0.27 ns (fast) behind the I flops. A
# dlygate4sd3 in front of each I flop takes 0.61 and 0.28 ns at the two
# corners, so it brings the I flops to the Q flops at both. Each delay cell
# stands beside its flop and is kept from repair.
set balance_cell sg13g2_dlygate4sd3_1
foreach lane {0 1 2} {
  set half [expr {[get_property [get_clocks adc_clk$lane] period] / 2.0}]
  foreach kind {capture_i capture_q} {
    set latency($kind) {}
    foreach flop [get_cells "u_lane$lane.u_capture.$kind*"] {
      set arrival [get_property [clock_pin $flop] arrival_max_rise]
      if {$arrival >= $half} { set arrival [expr {$arrival - $half}] }
      lappend latency($kind) $arrival
    }
  }
  set gap [expr {[average $latency(capture_q)] - [average $latency(capture_i)]}]

  set added {}
  foreach flop [get_cells "u_lane$lane.u_capture.capture_i*"] {
    lassign [[$block findInst [get_full_name $flop]] getLocation] x y
    set delay [insert_buffer -buffer_cell $balance_cell -load_pins [clock_pin $flop] \
      -location [list [expr {$x / double($dbu) + 12.0}] [expr {$y / double($dbu)}]] \
      -buffer_name lane${lane}_i_balance -net_name lane${lane}_i_clock]
    lappend added [get_full_name $delay]
  }
  set_dont_touch $added
  utl::info FLW 1021 [format "lane %d: Q flops %.3f ns behind the I flops; %d %s cells added to the I branch" \
    $lane $gap [llength $added] $balance_cell]
}

# ADC data delays
# With the I branch delayed, the I flops see their clock about 2.3 ns after
# the pad's fast rising data edge at the slow corner, which leaves hold less
# than the repair margin. Repair would then pad each pin with what it needs,
# one cell more on some than on others, and spread the pins apart. Every
# data pin gets the same dlygate4sd3 instead, beside its capture pair, and
# the cell and its nets are kept from repair.
set kept {}
foreach lane {0 1 2} {
  for {set bit 0} {$bit < 8} {incr bit} {
    set flop [get_cells "u_lane$lane.u_capture.capture_q\\\[$bit\\\]*"]
    set data [get_nets -of_objects [get_pins -of_objects $flop -filter "name == D"]]
    lassign [[$block findInst [get_full_name $flop]] getLocation] x y
    set delay [insert_buffer -buffer_cell $balance_cell -net $data \
      -location [list [expr {$x / double($dbu) + 24.0}] [expr {$y / double($dbu)}]] \
      -buffer_name lane${lane}_data_delay -net_name lane${lane}_data]
    lappend kept [get_full_name $delay]
    foreach pin [get_pins -of_objects $delay -filter "direction != internal"] {
      lappend kept [get_full_name [get_nets -of_objects $pin]]
    }
  }
}
set_dont_touch $kept
utl::info FLW 1025 "[expr {[llength $kept] / 3}] ADC data pins delayed alike by $balance_cell"

# host output pairs
# All 18 registers of the pairs keep one size, so that their clock-to-output
# delays stay equal through repair. The two host trees are balanced later, in
# a session with one corner (host_balance.tcl).
set pair_master sg13g2_sdfrbpq_2
set pairs [get_cells {u_host_tx.g_data*.u_ddr.*_reg* u_host_tx.u_clk_ddr.*_reg*}]
if {[llength $pairs] != 18} { utl::error FLW 1022 "[llength $pairs] host output registers, 18 expected" }
foreach register $pairs { [$block findInst [get_full_name $register]] swapMaster [[ord::get_db] findMaster $pair_master] }
set_dont_touch [lmap register $pairs { get_full_name $register }]

detailed_placement
estimate_parasitics -placement

# the constraints again, now that the tree exists, and repair
set ::clock_tree_built 1
source $::env(CRX_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
