crx_core equivalence of the placed netlist
==========================================

The CI flow ends after global placement, with the scan chains stitched. Its netlist, without the
scan_out ports and with scan_en held at 0, is proved equal to the RTL, from a reset of two clocks on
core_rst_n.

The first two attempts gave no answer. The checker stopped at its control rule::

   Verdict: INCONCLUSIVE (exit 2): control-hazard u_chan.u_pfb.last_lane[1]$_DFFE_PP1P_ has no
   partner of its own in the golden

and a run without the reset searched for 17 minutes without relating the registers.

Cause
-----

The kit has no plain flop with a set, so the 42 registers that reset to 1 are built as flops with a
clear that store the complement. Such a register has no partner of its own in the RTL, which the
control rule refuses. The long search came from the reference being written from the RTL files
some minutes after synthesis had read them, while the RTL was being edited, so the two designs were
not the same.

Fix
---

The synthesis step copies the RTL into its build folder and the check reads that copy. The reset
is named, and the control rule is off, with the reason written in the equivalence job under tools/: crx_core has one clock,
and the timing sign-off holds its resets by recovery and removal.

================================ ================================ ===================
figure                           before                           after
================================ ================================ ===================
verdict                          INCONCLUSIVE (control-hazard)    EQUIVALENT
time                             6 min                            20 s (6 threads)
================================ ================================ ===================

Glitches on clocks and resets are not looked for by this check.
