crx_chip clock tree: core tree insertion and shift-mode hold
============================================================

Core tree
---------

With the host port settled, the core tree reached its latest register 3.37 ns after the core_clk pad
at the slow corner (placement parasitics), against the 3.5 ns limit, through 34 stages of inverters of
about 65 ps each on the way round crx_core to the south-east channel::

   2.866 ^ clkbuf_33_5_0__0071_/X (sg13g2_buf_4)  ...  3.372 ^ reg_rdata[1]$_DFF_PP0_/CLK

The tree builder had taken -distance_between_buffers 100 as 151 um. At 300 um it built fewer, stronger
stages on the long trunks round the block.

=====================  ===========  ===========
core tree, slow        100 um       300 um
=====================  ===========  ===========
insertion (ns)         3.372        2.806
skew (ns)              0.120        0.154
=====================  ===========  ===========

After routing and extraction the insertion is 2.113 ns and the skew 0.313 ns (0.929 and 0.142 at the
fast corner). crx_core's views come from its placed database and give its clock pin no internal
latency (max_clock_tree_path 0), so the chip's registers are balanced to the pin itself. Once the
views carry the block's own tree, the tree builder balances to the pin plus that latency, and the
flat figure is measured then; with the core tree added on top of today's 2.1 ns the flat insertion
would exceed 3.5 ns unless the pin is reached earlier.

Shift mode
----------

The flow repairs the functional constraints only. Shift mode on the same database missed hold by
1.03 ns at the fast corner (2.0 ns at the slow one), on scan_in[0..3] into crx_core's scan inputs and
on one chain hop between the two host reset synchronizers::

   -1.030 scan_in[2] -> u_core/scan_in[2]
   -0.123 u_clk_rst.u_host_rst_sync.meta$_DFF_PP0_/Q -> u_clk_rst.u_host_q_rst_sync.meta$_DFF_PP0_/SCD

Repair now runs in a session for each mode after the tree (mode_repair.tcl): the functional
constraints for setup and hold, then the shift constraints for hold, with 22 hold buffers. Both modes
then met setup and hold at both corners (hold 0.110 ns, functional and shift, at the fast corner).
