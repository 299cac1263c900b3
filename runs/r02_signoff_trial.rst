.. ===========================================================================
.. r02_signoff_trial.rst -- sign-off checks on a first routed layout
.. ===========================================================================

==========================================================
r02: Sign-off Checks on a First Routed Layout
==========================================================

1 Run
=====

A side run of r01's netlist (``WINDOW_SLOTS`` 256, RTL of commit 2c4a958) was
taken past the route gate to detailed routing, fill and GDS, to learn what the
whole sign-off finds before the RTL and outline settle. The sign-off command ran
every layout, timing, deck and logic-structure check on it (``--only``; the
bench, netlist simulation, coverage, mutants and equivalence were left out,
because the RTL had moved on). It took 13 minutes.

2 Results
=========

The checks and their verdicts are listed below.

==============  =======  ======================================================
Check           Verdict  What it found
==============  =======  ======================================================
placement       pass     80,781 placed cells, utilization 43.6% of the core box
size            pass     60,342 synthesized cells
structure       fail     57 unread inputs: reserved DBRu bits, address bits 1:0,
                         write data above bit 15
crossings       fail     register-port levels, held data and both resets unlisted;
                         the raw resets reached ordinary registers
electrical      fail     slew 176 ps at the clock gates' test pins (120 allowed);
                         ``gnt0_ready`` without a port buffer
slack           fail     setup -332 ps at SS, all from ``rst_core_n``; hold +8 ps
clocks          pass     skew 38 ps, port skew 17 ps, clock slew 39 ps
routing         pass     0 router violations, 707,061 um of signal wire
drc             fail     245 markers of M6.W.2 (maximum M6 width across the track)
lvs             pass     cells and macros as black boxes, metal traced to pins
power           pass     87.7 mW, of which 78.9 mW in the SRAMs (an estimate)
ir              pass     1.93% (13.5 mV), supplies fed at the M9 pins
==============  =======  ======================================================

3 Causes and fixes
==================

The unread inputs are named in the specification as ignored, so they were
listed under ``[[allow]]`` with that reason. The crossings were listed as reset,
synchronizer and qualified schemes. The raw-reset paths came from the test
bypass of the reset synchronizer, removed as for r01.

The slew miss is on the ``test_mode`` net, which is held constant by case
analysis and so was never buffered by repair. The M6.W.2 markers lie on the
power grid's M5-to-M8 via stacks: their M6 landing pads are 1.574 um long
across the M6 track direction, as long as the M8 strap is wide. Both went back
to the flow for a buffer tree on the test nets and a grid whose stacks keep
M6 and M7 within the rule.

4 Not run
=========

The bench on the netlists, coverage, mutants, equivalence with the RTL and the
RTL comparison were not run on this layout.
