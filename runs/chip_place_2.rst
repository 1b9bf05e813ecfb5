crx_chip placement: host port and reset timing
==============================================

The first placement of crx_chip (crx_core as its placed abstract, core 1780.32 x 1780.38 um) met
neither the host port nor the reset bound, and showed one spi_clk path 1.2 ns short. All three
figures are from the placed database with placement parasitics, slow corner for setup and fast
corner for hold, clocks ideal.

Cause
-----

The host port compares each data pin with the forwarded clock. Before the tree is built the
forwarded clock had no latency, so the data path through its register pair, XOR, output gate and
pad (5.4 ns into 10 pF) was set against a bare edge::

   5.361    7.843 ^ u_pad_host_d_5.u_cell/pad (sg13g2_IOPadOut16mA)
   0.000    7.352   clock network delay (propagated)
           -3.691   slack (VIOLATED)

The reset net from rst_n and the core_clk reset tree had been buffered for slew only, as chains of
up to fifty buffers, and missed the one-period bound by 2.9 ns. The falling-edge spi_miso register
was checked for reset release at the falling edge 5 ns after spi_cs_n, which the SPI frame never
produces, because spi_cs_n changes only while spi_clk idles.

Fix
---

The host clocks are propagated from the test mux outputs onward until the tree is built, so that
data and forwarded clock pass through the same registers and pad (latency 5.23 ns). Setup repair
runs after resizing. The release of the spi_miso register is checked at the second falling edge.

========================  ==============  ==============
figure                    first placement second placement
========================  ==============  ==============
worst setup (ns)          -3.691          0.000 (met)
total negative (ns)       -46.547         0.000
host data setup (ns)      -3.691          1.728
rst_n bound (ns)          -2.876          1.364
worst hold (ns)           0.069           -0.623
========================  ==============  ==============

The remaining hold figure is core_clk into host_clk, whose capture clock is propagated while
core_clk is still ideal. It is left to hold repair after the clock tree, which was not run. Clock
tree, routing and the whole sign-off run are not done at this level.
