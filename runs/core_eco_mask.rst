crx_core release 1.1: the bin mask as a functional ECO
======================================================

The bin mask of revision 1.1 (specification, section Bin mask, and the interface's registers
0x10 to 0x13 with ID 0xC0A2) is added to the routed crx_core of release 1.0 without a new
synthesis or placement of the block (``make eco-core``). The stage starts from release 1.0's
final database, with its fill, and every other cell of it keeps its place and its size. The
figures below are those of ``make eco-core`` in the working folder at 4 threads, on release 1.0's
final database as ``make core-gds`` builds it, followed by
``signoff run signoff/crx_core_eco.toml --only frozen,slack,electrical,clocks -j 4``.

The new logic (flow/crx_core/eco/mask_logic.sv) is synthesized alone into 422 cells, 67 of them
registers that carry the names that synthesis of the whole patched RTL gives them
(``u_regs.mask_q[*]``, ``u_regs.mask_count_q[*]``, ``u_playback.u_arbiter.mask_inc[*]``).
flow/crx_core/eco/netlist_cells.py turns that netlist into calls for the stage
(flow/crx_core/eco_mask.tcl). The stage finds the nets that the logic joins at the pins of named
registers. The data pins of the 16 ``reg_rdata`` and the two ``in_valid`` registers move to the
new logic, which takes their old data nets as inputs. The new cells are placed on the nearest
free sites to the mean of the pins that they join, and the flops also near the register that
gives their clock. Fill is taken out for the edit and put back wherever no new cell stands.
doc/img/crx_core_eco_cells.png shows the new cells beside the macros (``make eco-core-image``).

Figures
-------

=============================================== ======================= =======================
figure                                          release 1.0             ECO
=============================================== ======================= =======================
setup slack, slow, the stage's own (ns)         +0.305                  +0.305
hold slack, fast, the stage's own (ns)          +0.103                  +0.103
setup and hold slack, sign-off's slack check    +0.389, +0.089          +0.389, +0.088
slew, capacitance and fanout violations         0                       0
router violations                               0                       0
scan chain lengths                              1641 1642 1641 1642     1708 1642 1641 1642
cells added                                                             667
fill cells removed, fill cells added                                    2,946 and 170
nets routed again                                                       801
=============================================== ======================= =======================

The stage's timing is on the extracted wires, with sign-off's capacitance factors per corner.
The sign-off command's frozen check (ports, pins, pin order, outline, placement against release
1.0's final DEF), electrical, slack and clocks passed on the ECO's DEF::

   PASS  frozen       5 of 5 items passed, 129 s
   PASS  electrical   19 of 19 items passed, 201 s
   PASS  slack        42 of 42 items passed, 201 s
   PASS  clocks       10 of 10 items passed, 311 s
   figures: period_ns=7.352 setup_slack_ns=0.38934 hold_slack_ns=0.087544

Cells added
-----------

============================== ===== ==============================================
kind                           cells cells by type
============================== ===== ==============================================
mask, count and increment      67    sdfrbpq_1 65, sdfrbpq_2 2 (scan flops)
registers
logic of synthesis and repair  593   a22oi_1 82, buf_1 84, inv_1 71, inv_2 42,
                                     inv_4 36, mux2_1 32, nor2_1 30, nand2_1 30,
                                     a21oi_1 25, buf_2 22, nand3_1 20, nor3_1 16,
                                     buf_8 15, inv_8 14, a221oi_1 13, others 47
clock leaf buffers             7     among the buf_1 and buf_2 above
============================== ===== ==============================================

build/eco/core/eco_report.txt lists every fill cell that was removed, with its place, and the
loads of every clock leaf before and after. Twenty existing clock leaves of core_clk take most of
the register file's new flops, each up to 8 loads, or 4 where its buffer is of the smallest size,
and seven new leaf buffers on the trunk nets take the rest, 4 loads each at most. The three
``mask_inc`` flops hang on the playback clock's tree. The 67 new flops sit in chain 0 between
``reg_wdata_q[6]`` and ``u_regs.wdata_q[10]``, and every chain still reaches every scan flop.

Two faults of the first version were found by the sign-off checks and fixed in the stage:

* The frozen check could not read the ECO's netlist, because a new leaf buffer and its output net
  had the same name. The nets are now named ``eco_mask_clknet_N``.
* The clocks check found 152 ps of clock slew at the typical corner (limit 150 ps) on the eight
  loads of ``clknet_leaf_17_core_clk``, whose buf_1 had taken six new flops besides its two. A net
  driven by a cell of the smallest size now takes at most 4 loads, and a new leaf buffer 4.

``make eco-core-equivalence`` proved this run's routed netlist equal to release 1.1's RTL (the
patched copy, synthesized by ``make eco-core-synth`` for the hints) from reset, with scan_en held
at 0, in 2.5 minutes at 4 threads (verdict EQUIVALENT, exit 0). Release 1.0's routed netlist
against the same RTL was found not equivalent, in the same job run by hand on an earlier
version of the stage.

Problems
--------

* With the fill in place, setup repair found no room for a buffer or a larger cell and left
  0.55 ns of setup unrepaired. Fill is therefore taken out for the whole edit.
* The mask reaches both pipes' multiplexers, and the new logic spans from the register file
  (near x = 300 um) to pipe 1's bin register (near x = 1,350 um). After the first route the path
  to ``mask_inc[0]`` missed setup by 0.5 to 0.65 ns (0.535 ns in this run). A further round of
  repair on the extracted wires closed it, and it added most of the repair cells.
* Two of the seven new leaf buffers drive a single flop.

Not done
--------

The whole sign-off of the ECO (the sign-off command's own equiv and rtl checks, DRC with the
extra rule decks, LVS, IR drop and power), the
scan shift simulation through the new chain, the hand-off views of release 1.1 and crx_chip
rebuilt on them were not run.
