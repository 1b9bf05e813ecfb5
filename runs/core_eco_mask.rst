crx_core release 1.1: the bin mask as a functional ECO
======================================================

The bin mask of revision 1.1 (specification, section Bin mask, and the interface's registers
0x10 to 0x13 with ID 0xC0A2) is added to the routed crx_core of release 1.0 without a new
synthesis or placement of the block (``make eco-core``). The stage starts from release 1.0's
final database, with its fill, and every other cell of it keeps its place and its size. Two runs
are recorded here. core_eco_mask is the first version of the stage (cc29041), followed by
``signoff run signoff/crx_core_eco.toml --only frozen,slack,electrical,clocks -j 4``.
eco_build_1_1 is the stage as it stands (bc149b7, ``make eco-core`` in the working folder at 4
threads, 1 minute 43 seconds), after two changes that the first version's layout called for
(section Changes after the first version). Both start from release 1.0's final database as
``make core-gds`` builds it. The whole sign-off of the ECO is in runs/release_1_1.rst.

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

=============================================== ============== ============== ==============
figure                                          release 1.0    core_eco_mask  eco_build_1_1
=============================================== ============== ============== ==============
setup slack, slow, the stage's own (ns)         +0.305         +0.305         +0.305
hold slack, fast, the stage's own (ns)          +0.103         +0.103         +0.103
setup slack after the first route (ns)                         -0.535         -0.522
slew, capacitance and fanout violations         0              0              0
router violations                               0              0              0
scan chain lengths                              1641 1642      1708 1642      1659 1658
                                                1641 1642      1641 1642      1658 1658
cells added                                                    667            706
cells moved, resized or removed (fill apart)                   0              0
fill cells removed, fill cells added                           2,946 and 170  3,032 and 186
nets routed again                                              801            842
=============================================== ============== ============== ==============

The stage's timing is on the extracted wires, with sign-off's capacitance factors per corner.
In core_eco_mask the sign-off command's frozen check (ports, pins, pin order, outline, placement
against release 1.0's final DEF), electrical, slack and clocks passed on the ECO's DEF::

   PASS  frozen       5 of 5 items passed, 129 s
   PASS  electrical   19 of 19 items passed, 201 s
   PASS  slack        42 of 42 items passed, 201 s
   PASS  clocks       10 of 10 items passed, 311 s
   figures: period_ns=7.352 setup_slack_ns=0.38934 hold_slack_ns=0.087544

Cells added
-----------

The cells that eco_build_1_1 adds, counted in its DEF against release 1.0's:

============================== ===== ==============================================
kind                           cells cells by type
============================== ===== ==============================================
mask, count and increment      67    sdfrbpq_1 65, sdfrbpq_2 2 (scan flops)
registers
logic of the new netlist       355   a22oi_1 82, mux2_1 32, nand2_1 30, nor2_1 29,
                                     a21oi_1 25, nand3_1 20, nor3_1 16, and others
clock leaf buffers             7     buf_1 and buf_2
repair buffers and inverters   277   rebuffer 210, fanout 63, load_slew 9 and
                                     remap 4 (named by the repair), sizes 1 to 8
============================== ===== ==============================================

build/eco/core/eco_report.txt lists every fill cell that was removed, with its place, and the
loads of every clock leaf before and after. Twenty existing clock leaves of core_clk take most of
the register file's new flops, each up to 8 loads, or 4 where its buffer is of the smallest size,
and seven new leaf buffers on the trunk nets take the rest, 4 loads each at most. The three
``mask_inc`` flops hang on the playback clock's tree. In eco_build_1_1 the 67 new flops are
shared among the four chains: 18 in chain 0 between ``u_regs.wdata_q[12]`` and
``u_regs.overflow_q[1]``, 16 in chain 1 within the FFT's registers, 17 in chain 2 within the
filter bank's accumulators and 16 in chain 3 within the arbiter's input registers. Every chain
still reaches every scan flop (the stage traces them before and after).

Two faults of the very first version were found by the sign-off checks and fixed in the stage
before core_eco_mask:

* The frozen check could not read the ECO's netlist, because a new leaf buffer and its output net
  had the same name. The nets are now named ``eco_mask_clknet_N``.
* The clocks check found 152 ps of clock slew at the typical corner (limit 150 ps) on the eight
  loads of ``clknet_leaf_17_core_clk``, whose buf_1 had taken six new flops besides its two. A net
  driven by a cell of the smallest size now takes at most 4 loads, and a new leaf buffer 4.

Changes after the first version
-------------------------------

* The floorplan check (``make eco-flat-utilization``, flow/check_floorplan.py) failed on
  core_eco_mask's layout: ``chains unbalanced: [1708, 1642, 1641, 1642]``, against its bound of
  one per cent of the longest chain. The stage now gives each new flop to the chain that is
  shortest at the time, cuts its tour of the new flops into one run a chain, and sets each run
  into the link of its chain that costs least wire, trying every order of the chains. The
  chains end within one flop of each other, which the stage checks (FLW-967), and the check
  passes: ``scan: 6633 flops, chains [1659, 1658, 1658, 1658]``, utilization 53.08% flat.
* With the new links, the first route left the path into ``mask_inc[0]`` 0.522 ns short, and the
  repair at the flow's margin of 0.1 ns stopped at +0.120 ns, below release 1.0's own worst path
  (+0.305 ns in the stage's timing). In core_eco_mask the same repair had reached +0.305 ns. The
  stage now repairs the new and changed paths to 0.3 ns (ECO_CORE_SETUP_MARGIN), and the block's
  worst path is release 1.0's again: +0.305 ns, with 706 cells added instead of 526.

Equivalence
-----------

``make eco-core-equivalence`` proved core_eco_mask's routed netlist equal to release 1.1's RTL (the
patched copy, synthesized by ``make eco-core-synth`` for the hints) from reset, with scan_en held
at 0, in 2.5 minutes at 4 threads (verdict EQUIVALENT, exit 0). Release 1.0's routed netlist
against the same RTL was found not equivalent, in the same job run by hand on an earlier
version of the stage. The same target proved eco_build_1_1's netlist equal (EQUIVALENT, exit 0)
in the working folder.

Problems
--------

* With the fill in place, setup repair found no room for a buffer or a larger cell and left
  0.55 ns of setup unrepaired. Fill is therefore taken out for the whole edit.
* The mask reaches both pipes' multiplexers, and the new logic spans from the register file
  (near x = 300 um) to pipe 1's bin register (near x = 1,350 um). After the first route the path
  to ``mask_inc[0]`` missed setup by 0.5 to 0.65 ns (0.535 ns in core_eco_mask, 0.522 ns in
  eco_build_1_1). A further round of
  repair on the extracted wires closed it, and it added most of the repair cells.
* Two of the seven new leaf buffers drive a single flop.

Sign-off
--------

The whole sign-off of the ECO at both levels, from a clean checkout, is recorded in
runs/release_1_1.rst.
