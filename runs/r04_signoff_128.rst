.. ===========================================================================
.. r04_signoff_128.rst -- whole sign-off on the routed layout at 128
.. ===========================================================================

==========================================================
r04: Whole Sign-off on the Routed Layout at 128 Slots
==========================================================

1 Run
=====

The layout of r03b (commit 46b967b) was taken past the route gate, which
stops on its 226 overflow, to detailed routing, fill and GDS as a side run.
Detailed routing ended with 0 violations. The whole sign-off command then ran
in both modes at commit 65395b0, taking 54 minutes. The netlist came from an
intermediate edit of the request unit, before the fixes that made the config
and hazard runs pass, so the bench and netlist-simulation results below
predate those fixes.

2 Results
=========

The report's verdict lines are listed below.

::

    PASS  placement, size, design, structure, grid, crossings, parasitics
    FAIL  electrical   slew/func/SS: 18 pins over; worst
          u_bitmap_c2_even.u_row_gate.u_icg/SE 0.1405 ns (at most 0.12)
    PASS  slack        setup_slack_ns=0.098682 hold_slack_ns=0.007789
    PASS  corners, lvs, equiv, rtl, macros, routing, constrained, clocks,
          exceptions, sdc, drc, power (87.787 mW), ir, goals
    OPEN  bench, coverage   config and hazard runs (listed then)
    ERROR mutants
    FAIL  gatesim      config and hazard, on both netlists
    ERROR record       runs/signoff.csv has no row
    SIGNOFF FAIL grant_scheduler (not signed off)

The M6.W.2 markers of r02 are gone with the narrower M8 straps. The test-mode
buffer tree lowered the clock-gate test-pin slew from 176 ps to 140.5 ps,
still above the 120 ps limit. The layout picture of this run is that of r03b.
