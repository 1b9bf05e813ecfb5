First sign-off of crx_core
==========================

The whole sign-off command was run on crx_core's routed layout of commit a20b746 (RTL of db62f77), with
six cores. Its bench, coverage, mutants, gate-level, power and ir checks could not build the bench,
because the bench is the chip's and its pads need the IO library, which the configuration did not give
at any corner. The configuration now gives it, and those checks and rtl were run again on the same
layout with ``--only`` and a folder of their own.

Results
-------

==============  ======================================================================
check           result
==============  ======================================================================
lock, design    pass
size            pass
structure       pass
crossings       pass (shift mode only shifts scan chains and was not searched)
equiv           pass (compared with scan_en at 0)
rtl             failed first on 183 registers, then passed 7 of 7 (see below)
placement       pass
macros, grid    pass
routing         pass
antenna         pass
parasitics      pass
slack           pass, 42 of 42: setup +0.526 ns at slow, hold +0.025 ns at fast, both modes
clocks          pass: clock slew 87 ps at typical
electrical      pass, 19 of 19
sdc             pass, 20 of 20
constrained     pass, 19 of 19
exceptions      pass, 3 of 3
lvs             pass, 12 of 12
bench           pass, 12 of 12 (second run)
coverage        pass: 99.7% of lines, 99.0% of branches (second run)
gatesim         pass, 18 of 18 (second run)
power           pass: 67.1 mW at the workload, 11.6 mW of it in the memories (second run)
ir              pass: 0.10% static drop, against the 1.5% share of crx_core (second run)
mutants         fail: 22 of 30 over all modules (85% needed), control logic 75% (second run)
drc             fail: the kit's main deck reports 2,580 M2.b spacing faults and its well deck 516
                NW.b1 faults; two of the extra rule decks were still running when this record was
                written
==============  ======================================================================

rtl
---

The first run compared the final netlist register by register with the RTL and found 183 registers,
all in the arbiter, the replay slots and the register file's read data, whose next state differed, and
901 registers on each side without a partner. Synthesis had joined or simplified them with facts that
hold only in states reachable from reset. The project's equivalence job proves the routed netlist equal
to the RTL from reset, with registers free, so these modules are listed under ``[[retimed]]`` with that
reason. The second run passed, with the listed modules resting on the command's random runs.

What follows
------------

The Metal2 spacing and N-well spacing faults are not seen by the router's own check and need the
layout's cause found before the next routing run. The mutant survivors of the core's draw (the FFT's
bin index, the arbiter's age and tie paths, the detection pipes' lag flops, and two flops whose reset
the bench does not notice) need new tests in the chip bench. No whole run of crx_chip has been made.
