read_db $::env(DATABASE)

# supplies of every cell that the tree, repair and antenna steps added
global_connect

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells {sg13g2_fill_* bondpad_* sg13g2_Filler* sg13g2_Corner} $::env(RESULTS_DIR)/6_final.v

# parasitics of the routed chip at the slow corner's rules
source $::env(PLATFORM_DIR)/setRC.tcl
set ::env(SPEF) $::env(RESULTS_DIR)/6_final.spef
source [file join [file dirname [info script]] extract.tcl]
