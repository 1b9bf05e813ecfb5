set ::crx_read_registers_only 1
source [file join [file dirname [info script]] read_registers.tcl]

# nothing may stand between a memory and its read register: buffers that
# repair left there go, and the cells fixed beside the memories are free
# again for the tree and repair
set stripped {}
foreach macro [$block getInsts] {
  if {![$macro isBlock]} continue
  foreach entry [crx_read_registers $macro] {
    lassign $entry register pin buffers
    lappend stripped {*}$buffers
  }
}
foreach inst [$block getInsts] {
  if {![$inst isBlock] && [$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
}

set stripped [lsort -unique $stripped]
if {[llength $stripped]} { remove_buffers [get_cells $stripped] }
detailed_placement
utl::info FLW 944 "read registers: [llength $stripped] buffers in front of them removed"
