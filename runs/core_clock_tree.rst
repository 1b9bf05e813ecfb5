crx_core clock tree: bounded skew, gates on the trunk, memories on their read leaves
==================================================================================

The tree of core_clk reaches 6,129 registers, the twelve clock pins of the ten memories and the
five root clock gates. Figures below are from flow/crx_core/clock_report.tcl, midway between the
early and late arrival of each clock pin, with 5% derates, at the slow and fast corners. The
first figures are on the placement estimates of the tree stage, the last on the routed and
extracted database.

First tree
----------

With the stock clustering (eight sinks a leaf, 60 um) and a skew bound of 0.5 ns the tree builder
used the whole bound: by its own count 499 ps of skew, with the root gates reached 1.24 ns
before the last register. The memories' clock pins came 0.35 to 0.48 ns before their read registers, and hold repair put
buffers between memory and register. The enable registers of the root gates sat on leaves
1.03 to 1.24 ns after their gates.

Changes
-------

* The skew bound is 0.1 ns (tools/tools.mk), so the builder spends none on timing. Setup and
  hold repair after the tree run with the tree's cells kept as built.
* Each root gate gets a buffer of its own on the trunk, after the builder has moved the gate into
  its branch; the gate and its enable register hang on that buffer, and the register is placed
  beside the gate and kept there. The enable registers are left out of the skew figure and held
  to their gates instead (gate_trunk).
* Each memory's clock pins join the leaf that clocks the most of its read registers, of those
  with room under the fanout limit of 8 and nearest the memory's clock pin; the buffers that had
  clocked the memory alone are removed. Only pins on clock nets move, since a first version also
  took the tied-off test clock pins and the routed netlist was then not equivalent. The first version of this picked the fullest leaf and
  put a two-port memory's two clock pins on a leaf of seven (fanout 9, failed by sign-off), and
  another leaf far from the memory's pin reached 158 ps of clock slew at the typical corner.
* A first version clocked the enable registers straight from the trunk net. Sign-off then found
  a fanout of 9 on that net and 181 ps of clock slew at one register, at the end of the trunk's
  long wire.

================================ ============ ============ ============ ============ ============
figure (slow / fast, ns)         first tree   bound 0.2    60 um        40 um        final
================================ ============ ============ ============ ============ ============
insertion                        2.08 / --    2.00 / 1.01  2.16 / 1.04  2.10 / 0.93  1.90 / 0.85
skew                             0.50 / --    0.31 / 0.18  0.55 / 0.33  0.37 / 0.18  0.39 / 0.19
memory to its read registers     0.48 / --    0.17 / 0.09  0.26 / 0.22  0.14 / 0.07  0.12 / 0.04
enable register to its gate      1.24 / --    0.29 / 0.26  0.00 / 0.00  0.00 / 0.00  0.00 / 0.00
hold buffers                     394          781          3,636        3,810        1,299
================================ ============ ============ ============ ============ ============

The first two columns are placement estimates right after the tree, on the RTL of 07:36. The
others are routed databases with extracted parasitics on the later RTL: leaf clusters of 60 um
and 40 um with a hold margin of 0.2 ns, then the final run, 40 um with the hold margin at 0.1 ns
and more only at the memories (run record core_route_final).
Targets: insertion 2.0 ns and skew 0.35 ns inside the block
(the chip keeps 1.5 ns of the 3.5 ns insertion and half of the flat 0.7 ns skew), 0.15 ns from a
memory to its read registers, 0.1 ns from an enable register to its gate.

What did not help, and what is open
-----------------------------------

Aiming the leaves at a slew of 0.1 ns made the tree a third later and cost 0.6 ns of setup at
global route. The routed skew moves by 0.1 to 0.2 ns from one placement to the next at the same
settings, because the builder prices wires that the router later leads round the macro rows.
The final tree misses the block's skew share by 0.04 ns at the slow corner (0.386 against
0.35 ns, from a lane input register at 1.42 ns to a ring read register at 1.81 ns), which leaves
the chip 0.31 ns of the flat 0.7 ns; the clock report fails on it as it should. Sign-off's clocks
check passes (clock slew 87 ps at typical).
