include = "signoff/crx_chip.limits.toml"
design = "design.json"

[files]
synth = "build/chip_flow/synth/crx_chip.v"
def = "build/chip_flow/crx_chip_final.def"
gds = "build/chip_flow/crx_chip.gds"

[[macro]]
name = "crx_core"
lef = "build/chip_flow/core_views/crx_core.lef"
gds = "build/core/flow/results/ihp-sg13g2/crx_core/base/6_final.gds"
lib = { slow = "build/chip_flow/core_views/crx_core_slow.lib", typical = "build/chip_flow/core_views/crx_core_typ.lib", fast = "build/chip_flow/core_views/crx_core_fast.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of scan chains 3 and 4 where a chain changes clock or edge"

[[timing.macro_pin]]
name = ["u_pad_host_d_*.u_cell/pad", "u_pad_host_clk_out.u_cell/pad", "u_pad_spi_miso.u_cell/pad", "u_pad_scan_out_*.u_cell/pad"]
reason = "the board's 10 pF lies above the 16 mA output pad's Liberty limit of 2.1 pF but within its delay tables, which reach 15 pF"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/crx_chip.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crx_chip_shift.sdc"]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
