# every corner loaded, so that each port budget counts from the register
# nearest the mean clock arrival at all of them
define_corners {*}$::env(VIEW_CORNERS)
foreach corner $::env(VIEW_CORNERS) {
  foreach lib $::env(VIEW_LIBS_$corner) { read_liberty -corner $corner $lib }
}
read_db $::env(DATABASE)
foreach corner $::env(VIEW_CORNERS) {
  read_spef -corner $corner $::env(VIEW_SPEF_$corner)
}

# the constraints as sign-off reads them, after the tree
set ::clock_tree_built 1
source $::env(VIEW_SDC)
write_sdc $::env(VIEW_OUT)
