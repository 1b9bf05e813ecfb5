include = "signoff/crx_chip.limits.toml"
design = "build/eco/src/designs/crx_chip.json"
# the pad ring's die is 2.5 mm on a side
patience = 2

# release 1.1's crx_chip is release 1.0's routed chip on the ECO'd crx_core: its netlist and DEF
# are release 1.0's, its GDS is merged again with the ECO'd block's and filled
[files]
synth = "build/chip_flow/synth/crx_chip.v"
def = "build/eco/chip/crx_chip_final.def"
gds = "build/eco/chip/crx_chip_filled.gds"

[decks]
extra_rules = false

# the chip's layout does not change: no cell, net, wire or fill of release 1.0's routed chip
[frozen]
start = "build/chip_flow/crx_chip_final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

[[macro]]
name = "crx_core"
lef = "build/eco/chip/core_views/crx_core.lef"
gds = "build/eco/core/crx_core.gds"
lib = { slow = "build/eco/chip/core_views/crx_core_slow.lib", typical = "build/eco/chip/core_views/crx_core_typ.lib", fast = "build/eco/chip/core_views/crx_core_fast.lib" }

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

# clock-domain crossings of the chip level; crx_core has a single clock
[[crossing]]
scheme = "synchroniser"
from = ["ctl_capture", "u_lane*.u_fifo.read_gray", "u_lane*.u_fifo.write_gray", "u_lane*.write_overflow", "u_spi.ack_toggle", "u_spi.request_toggle"]
reason = "capture enable, Gray-coded FIFO pointers, the overflow flag and the SPI request and acknowledge toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.u_fifo.storage"]
reason = "FIFO words, read at an address that the synchronized write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_spi.hold_write", "u_spi.hold_addr", "u_spi.hold_wdata", "u_spi.read_hold"]
reason = "SPI holding registers, stable from before the request or acknowledge toggle is sent until after its synchronized copy loads them on the other side"

[[crossing]]
scheme = "other"
from = ["u_spi.shift_release", "u_spi.shift_ready", "rst_n"]
to = ["u_spi.bit_count", "u_spi.shift_in", "u_spi.shift_out", "u_spi.miso_q"]
reason = "the SPI shift logic is reset while spi_cs_n is high and released as spi_cs_n falls while spi_clk idles low; that release is timed as an input of the falling edge of spi_clk, at least 5 ns ahead of the first rising edge and a whole period ahead of the first falling one; after reset shift_release lifts the reset for one core_clk cycle and shift_ready hands it to spi_cs_n a cycle later, at most five core_clk cycles after rst_n rises and while spi_clk is idle, since its first rising edge comes at least 50 ns after rst_n rises"

[[crossing]]
scheme = "other"
from = ["u_spi.shift_ready"]
to = ["spi_miso"]
reason = "shift_ready gates spi_miso; it rises once, at most five core_clk cycles after rst_n rises, while spi_cs_n is high and the spi_miso register is held at 0 in reset, so the pin does not change as it rises, and it holds until the next reset; the bench checks that spi_miso is 0 while spi_cs_n is high"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi.hold_write", "u_spi.hold_addr", "u_spi.hold_wdata", "u_spi.request_toggle"]
reason = "the SPI holding registers and request toggle leave reset with rst_n itself; they load only at the 8th and 24th spi_clk edge of a frame, so a release next to a spi_clk edge leaves them at their reset values"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_lane_rst"]
modes = ["func"]
reason = "asserted asynchronously, released through a two-flop reset synchronizer in each domain (crx_core has its own for core_rst_n)"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_core.scan_in"]
reason = "scan_in is shifted only in the shift mode; in the functional mode scan_en is 0 and every scan flop takes its functional input"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chip's own flops join chains 3 and 4 in layout, with lockup latches where a chain changes clock or edge; the RTL passes crx_core's four scan outputs to the pads and ties scan_out[4] low"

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

# the hand-off text views, committed by make views-commit
[[rebuilt]]
committed = "views/eco/crx_chip/*.lef"
built = "build/eco/views/crx_chip/*.lef"

[[rebuilt]]
committed = "views/eco/crx_chip/*.lib"
built = "build/eco/views/crx_chip/*.lib"

[[rebuilt]]
committed = "views/eco/crx_chip/*.sdc"
built = "build/eco/views/crx_chip/*.sdc"
