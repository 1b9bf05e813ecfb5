source [file join [file dirname [info script]] macros.tcl]

# a macro with its halo, in microns
proc macro_box {kind index} {
  set inst [crx_macro $kind $index]
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set edges [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  lmap value $edges { expr {$value / double($dbu)} }
}

# spans end at the macros' halos
proc span {low high} { format "%.2f-%.2f" $low $high }

lassign [macro_box ring 0] - - ring_west_x1 -
lassign [macro_box ring 1] ring_east_x0 - - -
lassign [macro_box win 0] - - win_west_x1 win_top
lassign [macro_box win 1] win_east_x0 - - -
lassign [macro_box state 0] - state_bottom - state_top
lassign [macro_box ring 4] - ring_bottom - -

# clock, reset and test come from the north channel of the chip
set north [span $ring_west_x1 $ring_east_x0]
set_io_pin_constraint -region top:$north -pin_names {core_clk core_rst_n scan_en test_mode scan_in[*] scan_out[*]}

# lane 2 and the register bus come from the south, up the central channel into band C
set south [span $win_west_x1 $win_east_x0]
set_io_pin_constraint -region bottom:$south -pin_names {lane2_* reg_*}

# lanes 0 and 1 enter band C from the west
set band_c [span $win_top $state_bottom]
set_io_pin_constraint -region left:$band_c -pin_names {lane0_* lane1_*}

# control leaves band B westward, the host port eastward
set band_b [span $state_top $ring_bottom]
set_io_pin_constraint -region left:$band_b -pin_names {ctl_*}
set_io_pin_constraint -region right:$band_b -pin_names {tx_*}
