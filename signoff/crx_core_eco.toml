include = "signoff/crx_core.limits.toml"
design = "build/eco/src/designs/crx_core.json"
# the extra rule decks take over an hour on the block's 3.3 mm2
patience = 2

[files]
synth = "build/eco/core/synth/crx_core.v"
def = "build/eco/core/crx_core.def"
gds = "build/eco/core/crx_core.gds"

# release 1.0 left the extra rule decks out on crx_core; the ECO runs them once
[decks]
extra_rules = true

# the ECO adds cells to release 1.0's final layout and moves or removes none of its cells; fill
# makes way where a new cell stands (the stage lists each fill cell that it removes), and the
# placement check does not count fill as a start cell
[frozen]
start = "build/core/flow/results/ihp-sg13g2/crx_core/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/crx_core.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crx_core_shift.sdc"]

# every port is registered on both sides, so each side takes half the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.676]
output_ns = [0.0, 3.676]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after the first global placement; the RTL leaves scan_in unread and ties scan_out low"

# the bench is the chip's, so its pads need the IO library
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# synthesis simplifies these registers with facts that hold only in states reachable from reset, so a
# register-by-register comparison from any state differs; the equivalence job proves the routed netlist
# equal to the RTL from reset (runs/core_route_final.rst)
[[retimed]]
registers = ["u_playback.*", "u_regs.*"]
reason = "synthesis uses invariants of the states reachable from reset in the arbiter, the replay slots and the register file's read data and counter increments; sequential equivalence of the routed netlist with the RTL from reset is proved by the project's equivalence job"

# the hand-off text views, committed by make views-commit
[[rebuilt]]
committed = "views/eco/crx_core/*.lef"
built = "build/eco/views/crx_core/*.lef"

[[rebuilt]]
committed = "views/eco/crx_core/*.lib"
built = "build/eco/views/crx_core/*.lib"

[[rebuilt]]
committed = "views/eco/crx_core/*.sdc"
built = "build/eco/views/crx_core/*.sdc"
