foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# cells and macros, without the layers named hidden (by default all wiring)
set hidden {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2}
if {[info exists ::env(IMAGE_HIDDEN)]} { set hidden $::env(IMAGE_HIDDEN) }
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
save_image {*}$options -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
