if {![file readable $::env(DATABASE)]} {
  puts "EXTRACT FAIL missing database $::env(DATABASE)"
  exit 1
}
read_db $::env(DATABASE)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
write_spef $::env(SPEF)
