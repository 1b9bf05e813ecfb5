kind = "block"
kit = "ihp-sg13g2"
cells = 6000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.352
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "host_clk*"
modes = ["func"]
period_ns = 29.408
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "adc_clk*"
modes = ["func"]
period_ns = 31.25
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "spi_clk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "adc_d*"
modes = ["func"]
input_ns = [2.5, 13.1]
both_edges = true
against = "pin"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "host_d*"
modes = ["func"]
output_ns = [-2.0, 3.0]
both_edges = true
against = "pin"
load_ff = 10000

[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 45.0]
against = "pin"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [0.0, 45.0]
against = "pin"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 35.0]
against = "pin"
load_ff = 10000

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_8"
load_ff = 10000

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
against = "pin"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
against = "pin"
load_ff = 10000

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "sg13g2_buf_8"
load_ff = 10000

[[goal]]
figure = "bench_replay_speed"
min = 2.0

# The die of a square core at 53% utilization, computed flat: the standard
# cells of both levels and the ten SRAMs (1.757 mm2 at the first full pass)
# need a core of 3.315 mm2, 1.821 mm a side, and the pad ring adds 0.35 mm on
# each side, so the die is at most 2.522 mm a side.
[[goal]]
figure = "die_area_um2"
max = 6.36e6
