.. ===========================================================================
.. r03_route_128.rst -- layout at WINDOW_SLOTS 128 to global route
.. ===========================================================================

==========================================================
r03: Layout at 128 Slots to Global Route
==========================================================

1 Runs
======

Two runs took the netlist at ``WINDOW_SLOTS`` 128 through floorplan,
placement, clock tree and global route, each on eight threads. Run r03a is
commit 402f531, with the floorplan sized from the 128-slot cell area. Run r03b
is commit 46b967b, which changed the placement and grid settings after r03a.
Synthesis gave 53,601 cells, 8,216 of them registers, in both.

The outline that the 47% starting utilization gives for this netlist is listed
below, as the floorplan step wrote it into the DEF.

================================  =============================
Quantity                          Value
================================  =============================
Die bounding box                  298.08 um by 186.30 um
Bounding box area                 55,532 um2
Notch (upper right)               104.22 um by 74.52 um
L-shaped die area                 47,766 um2
Standard cells after scan swap    7,316 um2 (estimate from the netlist)
Macros                            14,604 um2
================================  =============================

2 Results
=========

The figures of both runs are listed below. Setup slack is at SS with OCV, the
aging derate and uncertainty, on global-route parasitics, from the route gate.

=====================  ================  ================
Figure                 r03a (402f531)    r03b (46b967b)
=====================  ================  ================
Placed instances       70,955            not recorded
Instances after CTS    75,341            not recorded
Setup WNS, global      +50.9 ps          +77.4 ps
route
Overflow               266               226
  of which M6          172               125
  of which M4          66                77
  of which M2          24                24
=====================  ================  ================

The congestion report of r03a names one tight area, a column of global-route
cells at x = 222.3 um between y = 45 um and y = 60 um::

    [INFO GRT-9011] Tightest area (222.3, 58.1) (224.6, 60.4) um: 107% of what
    detailed routing can fill; 0.2% of the die is above 100%.

3 Diagnosis and fix
===================

The tight area lies at the pin edge of channel 2's bank column, where the
13.7 um gap between the two stacked banks meets the engine region of channels
2 and 3. The gap is the only place where M2 and M4 can cross the column. In
r03a the row flops of both channel 2 banks were packed into that gap, 150 to
209 cells in each 6 um square, while the upper arm was nearly empty.

For r03b the gaps got partial blockages (25% density) during global
placement, the target density went from 0.60 to 0.45, the M8 straps were
narrowed to 0.64 um so that the via stacks' M6 pads meet the kit's M6 width
rule (the 245 M6.W.2 markers of r02), and the test-mode net gets a buffer tree
after the clock tree (the 176 ps slew of r02). Overflow fell by 15% and setup
slack rose by 26 ps, but the same column still overflows, so the cause is the
pin access at the bank edge rather than cell density alone.

4 Not run
=========

The route gate stopped both runs before detailed routing, because overflow is
not zero. Hold, skew and the placed-instance count of r03b were not read.
