set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# registers whose data comes from a memory output, directly or through
# buffers; each entry is {register output_pin buffers}
proc crx_read_registers {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set nets [list [$iterm getNet]]
    set buffers {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[$inst isBlock]} continue
        set master [$inst getMaster]
        if {[$master isSequential]} {
          if {[lsearch -index 0 $found $inst] < 0} { lappend found [list $inst $iterm $buffers] }
        } elseif {[regexp {^sg13g2_buf_} [$master getName]]} {
          lappend buffers [$inst getName]
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
          }
        }
      }
    }
  }
  return $found
}

# Read data is registered right at the memory, so each read register is
# placed beside its output pin on the side that faces the logic and fixed
# there before the last global placement, which then places its loads.
if {![info exists ::crx_read_registers_only]} {
  set row_height [expr {round(3.78 * $dbu)}]
  set fixed {}
  foreach macro [$block getInsts] {
    if {![$macro isBlock]} continue
    set box [$macro getBBox]
    set halo [$macro getHalo]
    set below [expr {[$box yMin] - [$halo yMin] - round(1.0 * $dbu) - $row_height}]
    set above [expr {[$box yMax] + [$halo yMax] + round(1.0 * $dbu)}]
    foreach entry [crx_read_registers $macro] {
      lassign $entry register pin
      set pin_box [$pin getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$register getMaster] getWidth] / 2}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set y [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y ? $below : $above}]
      $register setLocation $x $y
      $register setPlacementStatus PLACED
      lappend fixed $register
    }
  }
  detailed_placement
  foreach register $fixed { $register setPlacementStatus FIRM }
  utl::info FLW 941 "read registers: [llength $fixed] placed beside their memories and fixed"

  # The ring wrappers choose the bin beside the memory so that only 16 bits
  # leave it. The two levels of that choice follow their read registers and
  # are fixed there too, or the placer pulls them toward the other rings and
  # all 64 bits cross the macro rows.
  source [file join [file dirname [info script]] macros.tcl]
  set chosen {}
  foreach macro [crx_macros ring 6] {
    set registers [lmap entry [crx_read_registers $macro] { lindex $entry 0 }]
    set level {}
    foreach register $registers {
      set net [[$register findITerm Q] getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SCD"} { dict lappend level [$load getInst] $register }
      }
    }
    set first [dict keys $level]
    set second {}
    foreach cell $first {
      foreach out [$cell getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach load [[$out getNet] getITerms] {
          if {[$load isInputSignal]} { dict lappend second [$load getInst] $cell }
        }
      }
    }
    set placed $level
    dict for {cell drivers} $second {
      if {[llength [lsort -unique $drivers]] >= 2 && ![dict exists $placed $cell]} { dict set placed $cell $drivers }
    }
    dict for {cell drivers} $placed {
      set xs {}
      set ys {}
      foreach driver $drivers {
        lassign [$driver getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      lappend chosen $cell
    }
  }
  detailed_placement
  foreach cell $chosen { $cell setPlacementStatus FIRM }
  utl::info FLW 947 "ring read selection: [llength $chosen] cells placed beside their read registers and fixed"
}
